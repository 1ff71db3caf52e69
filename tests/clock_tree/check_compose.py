"""Self-test of the clock-tree check's composition of flat figures from the levels.

Small hand-written session results for one mode and corner: a partition
whose registers arrive 1.0 to 1.5 ns after its clk port, a top whose own
registers arrive at 3.0 to 3.6 ns and whose two partition copies' clk pins
arrive at 2.0 and 2.1 ns, and a flat session of the same. The check must
pass when the flat arrivals are the composed ones, and fail when a copy's
flat arrivals lie 0.3 ns away from them (as when a timing view's clock
latency is not the partition's tree). With skew limits just above the
figures (partition 0.5 ns, top 0.6 ns, flat 0.6 ns) it must pass, and fail
when the partition's limit or the top's is set just below its figure.
"""

import pathlib
import subprocess
import sys
import tempfile

CHECK = pathlib.Path(__file__).resolve().parents[2] / "signoff/checks/clock_tree.py"
CORNER = "slow_1p08V_125C"


def session(level, lines):
    head = [f"session\t{level}\tfunc\t{CORNER}", "annotation\tclock_drivers\t0", "clock\tclk\treal\t10.0000"]
    return "\n".join(head + lines + ["done"]) + "\n"


def sink(kind, group, pin, arrival):
    return f"sink\tclk\t{kind}\t{group}\trise\t{pin}\t{arrival:.4f}\t{arrival:.4f}"


def sessions(shift):
    tile = [sink("register", "tile", f"r{index}/CLK", 1.0 + 0.1 * index) for index in range(6)]
    top = [sink("register", "top", f"t{index}/CLK", 3.0 + 0.12 * index) for index in range(6)]
    top += [sink("partition", "top", "u_a/clk", 2.0), sink("partition", "top", "u_b/clk", 2.1)]
    flat = [sink("register", "top", f"t{index}/CLK", 3.0 + 0.12 * index) for index in range(6)]
    for copy, pin in (("u_a", 2.0), ("u_b", 2.1)):
        flat += [sink("register", copy, f"{copy}/r{index}/CLK", pin + 1.0 + 0.1 * index + (shift if copy == "u_b" else 0))
                 for index in range(6)]
    flat_text = session("flat", ["copy\tu_a\ta.spef", "copy\tu_b\tb.spef"] + flat)
    return {"tile": session("tile", tile), "top": session("top", top), "flat": flat_text}


def run(folder, shift, limits=(5, 5, 5)):
    paths = []
    for level, text in sessions(shift).items():
        path = folder / f"{level}.func.{CORNER}.tsv"
        path.write_text(text)
        paths.append(str(path))
    partition, top, flat = (str(limit) for limit in limits)
    return subprocess.run([sys.executable, str(CHECK), "--partition-skew-limit", partition, "--skew-limit", top,
                           "--flat-skew-limit", flat,
                           "--report", str(folder / "clock_tree.rpt")] + paths,
                          capture_output=True, text=True, check=False)


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)
        cases = (("flat as composed", 0.0, (5, 5, 5), None),
                 ("copy u_b 0.3 ns late flat", 0.3, (5, 5, 5), "from the levels"),
                 ("skews within limits just above them", 0.0, (0.51, 0.61, 0.61), None),
                 ("partition skew 0.5 ns over a 0.49 ns limit", 0.0, (0.49, 0.61, 0.61), "over the limit of 0.490"),
                 ("top skew 0.6 ns over a 0.59 ns limit", 0.0, (0.51, 0.59, 0.61), "over the limit of 0.590"),
                 ("flat skew 0.6 ns over a 0.59 ns limit", 0.0, (0.51, 0.61, 0.59), "all registers"))
        for name, shift, limits, says in cases:
            result = run(folder, shift, limits)
            verdict = "pass" if result.returncode == 0 else "fail"
            good = (result.returncode == 0) == (says is None)
            if says and says not in result.stdout:
                good = False
            last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip()
            print(f"{'ok ' if good else 'BAD'}  {name}: {verdict}: {last}")
            failures += not good
    print(f"clock-tree self-test: {len(cases) - failures} of {len(cases)} cases as wanted")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
