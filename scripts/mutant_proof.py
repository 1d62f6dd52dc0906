#!/usr/bin/env python3
import argparse
import re
import subprocess
import time
from pathlib import Path

LANE = "rtl/pis_eval_lane.sv"
CLOCK_GATE = "rtl/pis_clock_gate.sv"
MASK_LINE = "    pair_lost = ({pair_sum, 5'd0} & pair_dropped) != 61'd0;"
COUNT_LINE = "        count = 7'(i);"

# The lane finds the pair bits that its shift drops with a mask. The copy takes pair_lost from a
# priority count of the pair sum's trailing zeros instead, which gives the same bit, and mutates
# that count. The mutations are those of the pair count that the lane had before the mask.
PAIR_COUNT = """  function automatic logic [6:0] pair_trailing_zeros(input logic [63:0] value);
    logic [6:0] count;
    count = 7'd64;
    for (int i = 63; i >= 0; i--) begin
      if (value[i]) begin
        count = 7'(i);
      end
    end
    return count;
  endfunction
"""
PAIR_LOST = ("    pair_lost = pair_sum != 56'd0 && pair_trailing_zeros({8'd0, pair_sum}) + 7'd5 <= "
             "{1'b0, aligned_pair_shift};")

MUTATIONS = {
    "pair-count-29": ("count 29 read as 25",
                      "        count = i == 29 ? 7'(i) ^ 7'd4 : 7'(i);"),
    "pair-count-37": ("bit 2 of the count inverted past a clear bit 37",
                      "        count = 7'(i);\n      end else if (i == 37) begin\n        count = count ^ 7'd4;"),
    "pair-bit-2": ("bit 2 never counted",
                   "        count = i == 2 ? count : 7'(i);"),
    "pair-bit-30": ("bit 30 never counted",
                    "        count = i == 30 ? count : 7'(i);"),
}

# the ICG function of the kit's cell: a latch open while the clock is low, then an AND
CLOCK_GATE_MODEL = """module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class CheckError(Exception):
    pass


def mutated_lane(source, mutation):
    if source.count(MASK_LINE) != 1:
        raise CheckError(f"{LANE} has no single pair_lost of the form '{MASK_LINE.strip()}'")
    anchor = "  // operand decode\n"
    if source.count(anchor) != 1:
        raise CheckError(f"{LANE} has no single '{anchor.strip()}' to place the count before")
    text = source.replace(MASK_LINE, PAIR_LOST)
    text = text.replace(anchor, PAIR_COUNT.replace(COUNT_LINE, mutation) + "\n" + anchor)
    return text.replace("module pis_eval_lane (", "module pis_eval_lane_mutant (", 1)


def run(command, log, timeout, cwd=None):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                              cwd=cwd).returncode


def main():
    parser = argparse.ArgumentParser(description="prove a mutant of the evaluation lane equal to the lane")
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the proof")
    args = parser.parse_args()

    name = f"mutant {args.mutation} of the evaluation lane"
    description, mutation = MUTATIONS[args.mutation]
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        for path in (LANE, CLOCK_GATE):
            if not Path(path).is_file():
                raise CheckError(f"missing {path}")
        (work / "pis_eval_lane_mutant.sv").write_text(mutated_lane(Path(LANE).read_text(), mutation))
        (work / "clock_gate_cell.v").write_text(CLOCK_GATE_MODEL)

        # Both lanes start from all zeros, and the miter compares both outputs at every step. Each
        # gated flip-flop becomes one on clk with its gate's enable, so that a step is one clock
        # cycle. With the latches sampled on a free clock instead, the bit-2 mutant was still
        # undecided after 270 s.
        aiger = work / "miter.aig"
        script = "\n".join([
            f"read_slang {work / 'clock_gate_cell.v'} {Path(CLOCK_GATE).resolve()} {Path(LANE).resolve()} "
            f"{work / 'pis_eval_lane_mutant.sv'}",
            "proc",
            "miter -equiv -flatten pis_eval_lane pis_eval_lane_mutant miter",
            "hierarchy -top miter",
            "formalff -declockgate",
            "opt_clean",
            "select -assert-none t:$dlatch",
            "select -assert-count 1 t:$*ff* %x:+[CLK] w:* %i",
            "setundef -zero",
            "setundef -init -zero",
            "techmap",
            "opt -fast",
            "dffunmap",
            "aigmap",
            f"write_aiger -zinit {aiger}",
        ]) + "\n"
        (work / "miter.ys").write_text(script)
        if run([args.yosys, "-q", "-s", str(work / "miter.ys")], work / "miter.log", 600) != 0 or not aiger.is_file():
            raise CheckError(f"no miter was written, see {work / 'miter.log'}")

        start = time.monotonic()
        log = work / "proof.log"
        try:
            # the bit-2 mutant needs about 90 s of property directed reachability, above its default
            # 60 s; an undecided run writes its reduced miter into the working folder
            status = run([args.abc, "-c", f"read {aiger}; print_stats; dprove -v -T 240"], log, args.timeout,
                         cwd=work)
        except subprocess.TimeoutExpired:
            raise CheckError(f"no answer within {args.timeout} s, see {log}")
        seconds = time.monotonic() - start
        text = log.read_text()
        if status != 0 or not re.search(r"^Networks are equivalent\.", text, re.M):
            verdict = re.findall(r"^(Networks are .*?)\.|^(Output \d+ of miter .*)$", text, re.M)
            lines = "; ".join(part for pair in verdict for part in pair if part) or f"exit {status}"
            raise CheckError(f"not proved ({lines}), see {log}")
    except CheckError as error:
        print(f"FAIL  {name}: {error}")
        return 1
    print(f"pass  {name} ({description}): no output differs in any cycle from a start of zeros, "
          f"proved in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
