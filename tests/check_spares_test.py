#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(__file__), "..", "scripts", "check_spares.py")
GATES = 117
FLOPS = 2


# Stepping A of a small block: spare inverters and spare flops, each input on
# a tie net and each output unloaded.
def stepping_a():
    lines = ["module block (clk, a, y);", "input clk;", "input a;", "output y;"]
    for index in range(GATES):
        lines.append(f"INVx1_ASAP7_75t_L spare_gate_{index} (.A(spare_gate_{index}_low), .Y());")
        lines.append(f"TIELOx1_ASAP7_75t_L spare_gate_{index}_tie (.L(spare_gate_{index}_low));")
    for index in range(FLOPS):
        lines.append(f"SDFHx1_ASAP7_75t_L spare_flop_{index} (.CLK(clk), .D(spare_flop_{index}_low), .SE(scan_en), .SI(spare_flop_{index}_q), .QN(spare_flop_{index}_q));")
    lines.append("INVx2_ASAP7_75t_L driver (.A(a), .Y(y));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# A change script that takes the first gates and flops: each taken spare
# reads the block's input and drives a net of its own.
def change(text, gates, flops):
    for index in range(gates):
        text = text.replace(f"spare_gate_{index} (.A(spare_gate_{index}_low), .Y())",
                            f"spare_gate_{index} (.A(a), .Y(change_{index}))")
    for index in range(flops):
        text = text.replace(f".D(spare_flop_{index}_low)", ".D(a)")
    return text


def run(folder, gates, flops):
    path_a = os.path.join(folder, "a.v")
    path_b = os.path.join(folder, f"b_{gates}_{flops}.v")
    with open(path_a, "w") as handle:
        handle.write(stepping_a())
    with open(path_b, "w") as handle:
        handle.write(change(stepping_a(), gates, flops))
    result = subprocess.run([sys.executable, CHECK, path_a, path_b, "116", "1"], capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines()[-1]


def main():
    cases = [
        (115, 1, 0, "116 cells, one flop"),
        (116, 1, 1, "one spare gate too many"),
        (114, 2, 1, "a second flop"),
        (0, 0, 1, "no spare taken"),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for gates, flops, expected, label in cases:
            status, last = run(folder, gates, flops)
            verdict = "ok" if status == expected else "WRONG"
            failures += status != expected
            print(f"{verdict:<5} {label}: exit {status}, expected {expected}: {last}")
    print("check_spares test: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
