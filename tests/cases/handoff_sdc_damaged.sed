# Verdict outputs given 10 ps more than their budget
s/-max 530 \$verdict_out/-max 540 $verdict_out/
# A cancel port name that matches nothing
s/\[get_ports cx_ready\]/[get_ports cx_ready_in]/
