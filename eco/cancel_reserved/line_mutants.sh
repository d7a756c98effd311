#!/bin/bash
# Hand-made mutants of release 1.4's changed RTL line, since none of the
# mutants that sign-off draws lands on it. Each mutant is built in a copy of
# the patched sources with Verilator and run through every run of the
# patched bench (the plusargs of the cancel design file). The unmutated copy
# must pass every run, and each mutant must fail at least one; a build that
# fails, a run without a result or a line that is not found fails the script.
# With a fourth argument "bad", one more mutant is equivalent to the line
# (its terms swapped), so it survives and the script must fail.
# Usage: line_mutants.sh SOURCES WORK JOBS [bad]
set -u
sources=$(realpath -e "$1") || { echo "ERROR: no sources $1"; exit 1; }
work=$(realpath -m "$2")
jobs=$3
bad=${4:-}
design=eco/cancel_reserved/design.json
line='    format_error = in_kind[1] | (in_reserved & ~in_kind[0]);'
names=(none release_1_2 kind0_true and_for_or bit0_for_bit1 reserved_inverted reserved_dropped
  term_dropped xor_for_or or_for_and)
forms=(
  'in_kind[1] | (in_reserved & ~in_kind[0])'
  'in_kind[1] | in_reserved'
  'in_kind[1] | (in_reserved & in_kind[0])'
  'in_kind[1] & (in_reserved & ~in_kind[0])'
  'in_kind[0] | (in_reserved & ~in_kind[0])'
  'in_kind[1] | (~in_reserved & ~in_kind[0])'
  'in_kind[1] | ~in_kind[0]'
  'in_kind[1]'
  'in_kind[1] ^ (in_reserved & ~in_kind[0])'
  'in_kind[1] | (in_reserved | ~in_kind[0])'
)
if [ "$bad" = bad ]; then
  names+=(terms_swapped)
  forms+=('(in_reserved & ~in_kind[0]) | in_kind[1]')
fi
models="scripts/icg_model.v tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x28.sv"
for tool in verilator jq; do
  command -v $tool > /dev/null || { echo "ERROR: $tool is missing"; exit 1; }
done
mapfile -t runs < <(jq -r '.bench.plusargs[]' $design)
test ${#runs[@]} -gt 0 || { echo "ERROR: $design gives no runs"; exit 1; }
rm -rf $work && mkdir -p $work

# One mutant: copy, edit, build, run. Writes WORK/NAME.result, one line a run.
mutant() {
  local index=$1 name=${names[$1]} form=${forms[$1]}
  local dir=$work/$name
  mkdir -p $dir && cp -r $sources $dir/src
  local file=$dir/src/rtl/rg_ingress.sv
  if [ "$(grep -cxF -- "$line" $file)" != 1 ]; then
    echo "$name ERROR the changed line is not found once" > $work/$name.result; return
  fi
  LINE="$line" FORM="    format_error = $form;" perl -i -pe 'chomp; $_ = $ENV{FORM} if $_ eq $ENV{LINE}; $_ .= "\n"' $file
  if [ "$(grep -cxF -- "    format_error = $form;" $file)" != 1 ]; then
    echo "$name ERROR the mutant line was not written" > $work/$name.result; return
  fi
  local rtl tb
  rtl=$(jq -r '.files[]' $design | sed "s|^build/eco/cancel_reserved/src|$dir/src|")
  tb=$(jq -r '.bench.files[]' $design | sed "s|^build/eco/cancel_reserved/src|$dir/src|")
  if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -j 2 --threads 1 -Wno-fatal -Wno-lint \
      -Wno-style -I$dir/src/tb -I$dir/src/tests/cases --top-module risk_gate_tb -o bench --Mdir $dir/obj \
      $rtl $models $tb > $dir/build.log 2>&1; then
    echo "$name ERROR the build failed, see $dir/build.log" > $work/$name.result; return
  fi
  : > $work/$name.result
  local run tag result
  for run in "${runs[@]}"; do
    tag=$(echo "$run" | tr -c 'a-z0-9\n' '_')
    (cd $dir/src && timeout 600 $dir/obj/bench $run > $dir/$tag.log 2>&1)
    result=$(grep -m1 -oE 'BENCH (PASS|FAIL)' $dir/$tag.log || echo "NO_RESULT")
    echo "$name $result $run" >> $work/$name.result
  done
}

running=0
for index in "${!names[@]}"; do
  mutant $index &
  running=$((running + 1))
  if [ $running -ge $jobs ]; then wait -n; running=$((running - 1)); fi
done
wait

status=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  file=$work/$name.result
  if [ ! -s $file ] || grep -q ' ERROR \| NO_RESULT ' $file; then
    echo "ERROR: $name: $(grep -m1 'ERROR\|NO_RESULT' $file 2>/dev/null || echo 'no result')"; status=1; continue
  fi
  total=$(wc -l < $file)
  failed=$(grep -c ' BENCH FAIL ' $file)
  if [ $total -ne ${#runs[@]} ]; then
    echo "ERROR: $name ran $total of ${#runs[@]} runs"; status=1; continue
  fi
  caught=$(grep ' BENCH FAIL ' $file | cut -d' ' -f4- | tr '\n' ',' | sed 's/,$//')
  if [ $index -eq 0 ]; then
    if [ $failed -ne 0 ]; then echo "ERROR: the unmutated copy fails $failed runs: $caught"; status=1
    else echo "unmutated: passes all $total runs"; fi
  elif [ $failed -eq 0 ]; then
    echo "SURVIVED $name: format_error = ${forms[$index]}"; status=1
  else
    echo "caught $name (format_error = ${forms[$index]}): fails $failed of $total runs: $caught"
  fi
done
if [ $status -eq 0 ]; then
  echo "LINE MUTANTS PASS: $(( ${#names[@]} - 1 )) mutants of the changed line caught"
else
  echo "LINE MUTANTS FAIL"
fi
exit $status
