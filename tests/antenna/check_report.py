"""Self-test of the strict antenna check's report reader on small marker databases.

Each case writes a marker database and a klayout log by hand and runs
signoff/checks/antenna_report.py on them; the reader must pass or fail as
listed. Cases: no markers; an Ant.b marker within the ratio of 220 that the
sign-off command's notes allow; one beyond it; a via rule's marker, which is
never accepted; an Ant.b marker without a ratio; a klayout failure.
"""

import pathlib
import subprocess
import sys
import tempfile

READER = pathlib.Path(__file__).resolve().parents[2] / "signoff/checks/antenna_report.py"

LOG = """2026-12-22 INFO: gatpoly_drw has 1200 polygons
2026-12-22 INFO: activ_drw has 900 polygons
2026-12-22 INFO: metal1_drw has 3000 polygons
"""


def database(items):
    rules = [("Ant.b_Metal3", "7.1 Ant.b_Metal3: Max. ratio of cumulative Metal3 area to connected Gate area"
              " (without protection diode) = 200.0."),
             ("Ant.d_Via2", "7.1 Ant.d_Via2: Max. ratio of cumulative Via2 area to connected Gate area"
              " (without protection diode) = 20.0.")]
    categories = "".join(f"<category><name>{name}</name><description>{text}</description></category>"
                         for name, text in rules)
    body = ""
    for rule, tags in items:
        values = "".join(f"<value>[{tag}] float: {value}</value>" for tag, value in tags.items())
        body += (f"<item><category>'{rule}'</category><cell>top</cell><multiplicity>1</multiplicity>"
                 f"<values><value>polygon: (1,1;1,2;2,2;2,1)</value>{values}</values></item>")
    return (f"<?xml version=\"1.0\" encoding=\"utf-8\"?><report-database><top-cell>top</top-cell>"
            f"<categories>{categories}</categories><items>{body}</items></report-database>")


CASES = [
    ("no markers", [], 0, 0),
    ("Ant.b at 200.042", [("Ant.b_Metal3", {"m3_ratio": 100.0, "sum_m1_m3": 200.042})], 0, 0),
    ("Ant.b at 220.5", [("Ant.b_Metal3", {"m3_ratio": 100.0, "sum_m1_m3": 220.5})], 0, 1),
    ("Ant.d at 21", [("Ant.d_Via2", {"v2_ratio": 11.0, "sum_v1_v2": 21.0})], 0, 1),
    ("Ant.b without a ratio", [("Ant.b_Metal3", {"m3_ratio": 100.0})], 0, 1),
    ("klayout failed", [], 1, 1),
]


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)
        (folder / "klayout.log").write_text(LOG)
        for name, items, klayout_status, expected in CASES:
            report = folder / "antenna.lyrdb"
            report.write_text(database(items))
            run = subprocess.run([sys.executable, str(READER), str(report), "--log", str(folder / "klayout.log"),
                                  "--klayout-status", str(klayout_status), "--top", "top"],
                                 capture_output=True, text=True, check=False)
            verdict = "pass" if run.returncode == 0 else "fail"
            wanted = "pass" if expected == 0 else "fail"
            last = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else run.stderr.strip()
            print(f"{'ok ' if verdict == wanted else 'BAD'}  {name}: {verdict} (wanted {wanted}): {last}")
            failures += verdict != wanted
    print(f"antenna report self-test: {len(CASES) - failures} of {len(CASES)} cases as wanted")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
