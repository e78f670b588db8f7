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

# A unit whose registers sit behind clock gates gets the kit cell's behaviour, a
# latch that follows the enable while the clock is low. Both copies are then
# proved with the clock as a signal (multiclock), so that a changed enable still
# decides which edges reach the registers.
GATE_MODEL = """\
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  logic open;

  always_latch begin
    if (!clk) begin
      open = enable | test_enable;
    end
  end

  assign gated_clk = clk & open;
endmodule
"""

MODELS = {"lane_bank": BANK_MODEL, "clock_gate": GATE_MODEL}

SBY = """\
[options]
mode prove
{options}
[engines]
abc {engine}

[script]
read_verilog -sv -formal {files}
prep -top {top}
{reset}
[files]
{paths}
"""

# The multiclock proof starts every register at 0, so that signal correspondence
# can pair the two copies' registers before the prover runs. That is sound only
# where the first step overwrites every start value: the registers of the units
# must all have an asynchronous reset, which the miter asserts in that step, the
# latches are open while the clock starts low, and the miter's own registers on
# the proof's step clock carry start values or are read from the second step on.
MULTICLOCK_START = """\
select -assert-none t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre t:$aldff t:$aldffe
select -assert-none t:$adlatch t:$dlatchsr t:$sr t:$mem* t:$memwr* t:$memrd*
select -assert-none t:$ff {top}/t:$ff %d
setundef -zero -init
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


def leave_out(text, label, path):
    """Drop a concurrent assertion, which the proof's reader can't take."""
    pattern = re.compile(r"^[ \t]*" + re.escape(label) + r"\s*:\s*assert\s+property\b.*?\);[ \t]*\n",
                         re.MULTILINE | re.DOTALL)
    kept, count = pattern.subn("", text)
    if count != 1:
        stop(f"assertion {label} is in {path} {count} times, not once")
    return kept


def make_immediate(text, label, path):
    """Check a one-cycle concurrent assertion in every step, which asks more of the copies."""
    pattern = re.compile(r"^([ \t]*)" + re.escape(label) + r"\s*:\s*assert\s+property\s*\(\s*@\(posedge\s+\w+\)"
                         r"\s*disable\s+iff\s*\(\s*!\s*(\w+)\s*\)(.*?)\);[ \t]*\n", re.MULTILINE | re.DOTALL)
    places = pattern.findall(text)
    if len(places) != 1:
        stop(f"assertion {label} is in {path} {len(places)} times, not once in the form the proof takes")
    indent, reset, expression = places[0]
    if re.search(r"\|->|\|=>|##|\$past|\$rose|\$fell|\$stable", expression):
        stop(f"assertion {label} spans more than one cycle")
    check = (f"{indent}always_comb begin\n{indent}  if ({reset}) begin\n"
             f"{indent}    assert ({expression.strip()});\n{indent}  end\n{indent}end\n")
    return pattern.sub(lambda match: check, text)


def rename(text, old, new):
    pattern = re.compile(r"^(\s*module\s+)" + re.escape(old) + r"\b", re.MULTILINE)
    renamed, count = pattern.subn(r"\g<1>" + new, text)
    if count != 1:
        stop(f"module {old} is declared {count} times")
    return renamed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spec", required=True, help="JSON file naming the mutant")
    parser.add_argument("--miter", required=True, help="miter of the original and the mutated copy")
    parser.add_argument("--top", default="point_queue_miter")
    parser.add_argument("--out", required=True)
    parser.add_argument("--wall", type=int, default=600, help="seconds")
    args = parser.parse_args()

    spec = json.load(open(args.spec))
    for key in ("rtl", "module", "expression", "operand", "value"):
        if key not in spec:
            stop(f"{args.spec} has no '{key}'")
    copies = spec.get("copies", ["queue_original", "queue_mutant"])
    model = spec.get("model", "lane_bank")
    if len(copies) != 2 or model not in MODELS:
        stop(f"{args.spec} needs two copy names and a model out of {', '.join(MODELS)}")
    source = open(spec["rtl"]).read()
    for label in spec.get("leave_out", []):
        source = leave_out(source, label, spec["rtl"])
    for label in spec.get("immediate", []):
        source = make_immediate(source, label, spec["rtl"])
    mutated, line, changed = mutate(source, spec)
    print(f"mutant_proof: {spec['rtl']}:{line}: '{spec['expression']}' becomes '{changed}'")

    # Unit copies
    os.makedirs(args.out, exist_ok=True)
    files = {
        f"{model}.sv": MODELS[model],
        "original.sv": rename(source, spec["module"], copies[0]),
        "mutant.sv": rename(mutated, spec["module"], copies[1]),
    }
    for name, text in files.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)

    # Units below the copies are read as they stand, and the miter last.
    paths = list(files) + [os.path.abspath(path) for path in spec.get("sources", [])]
    paths.append(os.path.abspath(args.miter))
    multiclock = model == "clock_gate"
    with open(os.path.join(args.out, "proof.sby"), "w") as handle:
        handle.write(SBY.format(
            options="multiclock on\n" if multiclock else "",
            engine="scorr; pdr" if multiclock else "pdr",
            files=" ".join(os.path.basename(path) for path in paths),
            top=args.top,
            reset=MULTICLOCK_START.format(top=args.top) if multiclock else "async2sync\n",
            paths="\n".join(paths),
        ))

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
