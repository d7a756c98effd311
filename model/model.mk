MODEL_WORK    := build/model
MODEL_THREADS := 4
MODEL_LIMIT   := 300

# The pipeline never stalls, so every run ends with idle slots that repeat a
# state. Progress there is the assertion that every token leaves after WB.
MODEL_RUMUR_pipeline := --deadlock-detection off

.PHONY: model

model: $(MODEL_WORK)/messages.log $(MODEL_WORK)/pipeline.log

$(MODEL_WORK)/%.c: model/%.m
	mkdir -p $(MODEL_WORK)
	rumur --threads $(MODEL_THREADS) $(MODEL_RUMUR_$*) --output $@ $<

$(MODEL_WORK)/%.checker: $(MODEL_WORK)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run that finds an error, crashes or passes the time limit leaves no log.
$(MODEL_WORK)/%.log: $(MODEL_WORK)/%.checker
	rm -f $@
	timeout $(MODEL_LIMIT) $< > $@.part 2>&1 \
		|| { grep -A 3 'error trace for the error' $@.part; tail -n 5 $@.part; exit 1; }
	grep -q 'No error found' $@.part
	grep -A 2 'State Space Explored' $@.part | tail -n 1
	mv $@.part $@
