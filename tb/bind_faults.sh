#!/bin/bash
# The bound assertions of tb/cqe_bind.sv on faulty copies of the RTL: each run must fail on its assertion
#
# Usage: tb/bind_faults.sh [OUT]   (default build/bind-faults)

cd "$(dirname "$0")/.."
out=${1:-build/bind-faults}
mkdir -p "$out"

# Each fault: its name, the assertion that must fire, then pairs of file and Python replacement on its text.
# grant_order is sign-off mutant 8, in the progress arbiter's instance alone.
# late_commit holds every execute two cycles longer before it is offered to the crossing. The nominal turnaround is
# 5 of the 6 cycles, and no run holds the commit for a single-task CMD48 any more, so one cycle stays within the
# bound.
apply_fault() {
  python3 - "$1" "$2" <<'PYTHON'
import sys
folder, name = sys.argv[1:]
edits = {
    'grant_order': [
        ('cqe_arbiter.sv', '  parameter int WIDTH = 4\n', '  parameter int WIDTH = 4,\n  parameter bit FAULT = 0\n'),
        ('cqe_arbiter.sv', "      upper <= ~((grant << 1) - 1'b1);\n",
         "      upper <= ~(((grant & ~WIDTH'(FAULT)) << 1) - 1'b1);\n"),
        ('cqe_progress_arbiter.sv', '  cqe_arbiter #(.WIDTH(NUM_CONTEXTS)) u_arbiter (\n',
         '  cqe_arbiter #(.WIDTH(NUM_CONTEXTS), .FAULT(1)) u_arbiter (\n'),
    ],
    'busy_start': [
        ('cqe_queue.sv',
         '      exe_context <= chosen_staged ? context_index(chosen_context) : lowest_context(context_free);\n',
         "      exe_context <= chosen_staged ? context_index(chosen_context) : lowest_context('1);\n"),
    ],
    'late_commit': [
        ('cqe_queue.sv', '  assign exe_valid = offer_q & ~cancel & ~card_in_reset;\n',
         '  logic [1:0] offer_late;\n'
         '  always_ff @(posedge clk or negedge rst_n) begin\n'
         '    if (!rst_n) begin\n'
         "      offer_late <= 2'b00;\n"
         '    end else begin\n'
         '      offer_late <= {offer_late[0] & offer_q, offer_q};\n'
         '    end\n'
         '  end\n'
         '  assign exe_valid = offer_q & offer_late[1] & ~cancel & ~card_in_reset;\n'),
    ],
}
for file, line, faulty in edits[name]:
    path = folder + '/' + file
    text = open(path).read()
    if text.count(line) != 1:
        sys.exit('%r is not in %s exactly once' % (line, file))
    open(path, 'w').write(text.replace(line, faulty))
PYTHON
}

caught=0
missed=0
for fault in grant_order:winner_mask:workload busy_start:start_while_idle:workload late_commit:execute_turnaround:discard_load; do
  IFS=: read -r name assertion test <<< "$fault"
  rm -rf "$out/$name"
  mkdir -p "$out/$name/rtl"
  cp rtl/*.sv "$out/$name/rtl/"
  if ! apply_fault "$out/$name/rtl" "$name" > "$out/$name/fault.log" 2>&1; then
    echo "MISSED $name: the fault was not applied ($(tail -n 1 "$out/$name/fault.log"))"
    missed=$((missed + 1))
    continue
  fi
  diff -r rtl "$out/$name/rtl" > "$out/$name/fault.diff"
  SWEEP_RTL="$out/$name/rtl" bash tb/context_sweep.sh "$out/$name/sweep" 3 "+test=$test" > "$out/$name/sweep.log" 2>&1
  status=$?
  log="$out/$name/sweep/n3/run.test=$test.log"
  if [ $status != 0 ] && grep -q "Assertion failed in .*\.$assertion" "$log" 2> /dev/null; then
    echo "CAUGHT $name: $(grep -m 1 '%Error' "$log")"
    caught=$((caught + 1))
  else
    echo "MISSED $name: sweep exit $status, no $assertion failure in $log"
    missed=$((missed + 1))
  fi
done
echo "bind faults: $caught passed, $missed failed"
test $missed -eq 0
