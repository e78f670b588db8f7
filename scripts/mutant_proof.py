#!/usr/bin/env python3
"""Unbounded proof that one mutant of a unit changes none of the unit's outputs."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

# The mutant draw works on the RTL as Yosys reads it, where lane_bank's clock gate
# is kept as a cell. The proof takes the gate for what it does, a load enable.
BANK_MODEL = """\
module lane_bank #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else if (load) begin
      q <= d;
    end
  end
endmodule
"""

SBY = """\
[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -sv -formal lane_bank.sv original.sv mutant.sv {miter}
prep -top {top}
async2sync

[files]
lane_bank.sv
original.sv
mutant.sv
{miter_path}
"""


def stop(message):
    """A proof that can't run fails with code 2, and a counterexample gives code 1."""
    print(f"mutant_proof: {message}", file=sys.stderr)
    sys.exit(2)


def mutate(text, spec):
    """Put the stuck value in place of the operand, in the one place where the expression stands."""
    expression = spec["expression"]
    places = [match.start() for match in re.finditer(re.escape(expression), text)]
    if len(places) != 1:
        stop(f"'{expression}' is in {spec['rtl']} {len(places)} times, not once")
    start = places[0]
    operand = re.compile(r"(?<![\w$])" + re.escape(spec["operand"]) + r"(?![\w$])")
    if len(operand.findall(expression)) != 1:
        stop(f"'{spec['operand']}' is not once in '{expression}'")
    changed = operand.sub(spec["value"], expression)
    line = text.count("\n", 0, start) + 1
    return text[:start] + changed + text[start + len(expression):], line, changed


def rename(text, old, new):
    pattern = re.compile(r"^(\s*module\s+)" + re.escape(old) + r"\b", re.MULTILINE)
    renamed, count = pattern.subn(r"\g<1>" + new, text)
    if count != 1:
        stop(f"module {old} is declared {count} times")
    return renamed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spec", required=True, help="JSON file naming the mutant")
    parser.add_argument("--miter", required=True, help="miter of queue_original and queue_mutant")
    parser.add_argument("--top", default="point_queue_miter")
    parser.add_argument("--out", required=True)
    parser.add_argument("--wall", type=int, default=600, help="seconds")
    args = parser.parse_args()

    spec = json.load(open(args.spec))
    for key in ("rtl", "module", "expression", "operand", "value"):
        if key not in spec:
            stop(f"{args.spec} has no '{key}'")
    source = open(spec["rtl"]).read()
    mutated, line, changed = mutate(source, spec)
    print(f"mutant_proof: {spec['rtl']}:{line}: '{spec['expression']}' becomes '{changed}'")

    # Unit copies
    os.makedirs(args.out, exist_ok=True)
    files = {
        "lane_bank.sv": BANK_MODEL,
        "original.sv": rename(source, spec["module"], "queue_original"),
        "mutant.sv": rename(mutated, spec["module"], "queue_mutant"),
    }
    for name, text in files.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)
    miter = os.path.abspath(args.miter)
    with open(os.path.join(args.out, "proof.sby"), "w") as handle:
        handle.write(SBY.format(miter=os.path.basename(miter), miter_path=miter, top=args.top))

    # Proof
    start = time.time()
    log_path = os.path.join(args.out, "proof.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["sby", "-f", "-d", "proof", "proof.sby"], cwd=args.out, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.wall)
    except subprocess.TimeoutExpired:
        stop(f"no answer within {args.wall} s, see {log_path}")
    seconds = time.time() - start
    lines = open(log_path).read().splitlines()
    summary = [entry for entry in lines if "DONE (" in entry]
    if not summary:
        stop(f"the prover gave no verdict (exit {result.returncode}), see {log_path}")
    verdict = summary[-1].split("DONE (", 1)[1].split(",", 1)[0]
    if verdict == "PASS" and result.returncode == 0:
        print(f"mutant_proof: outputs equal in every reachable state, proved in {seconds:.0f} s")
        return
    if verdict == "FAIL":
        failed = [entry.strip() for entry in lines if "Assert failed" in entry or "counterexample" in entry.lower()]
        for entry in failed[:4]:
            print(f"    {entry}")
        print(f"mutant_proof: the mutant changes an output, counterexample in {args.out}/proof")
        sys.exit(1)
    stop(f"the prover ended with {verdict} (exit {result.returncode}), see {log_path}")


if __name__ == "__main__":
    main()
