import re
import sys
from pathlib import Path

# Pin tri_valid moves 1.08 um south in the LEF alone, and pin wi_valid leaves the FF Liberty. The other views are
# links to the good ones.
MOVED_PIN = "tri_valid"
MOVE_UM = -1.08
REMOVED_PIN = "wi_valid"

good = Path(sys.argv[1]).resolve()
bad = Path(sys.argv[2])
bad.mkdir(parents=True)
for view in sorted(good.iterdir()):
    if view.name not in ("mfe.lef", "mfe_ff.lib"):
        (bad / view.name).symlink_to(view)

# LEF
lines = (good / "mfe.lef").read_text().splitlines(keepends=True)
if f"  PIN {MOVED_PIN}\n" not in lines:
    sys.exit(f"no pin {MOVED_PIN} in {good / 'mfe.lef'}")
start = lines.index(f"  PIN {MOVED_PIN}\n")
end = lines.index(f"  END {MOVED_PIN}\n")
for number in range(start, end):
    found = re.fullmatch(r"(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;\n)", lines[number])
    if found:
        x0, y0, x1, y1 = (float(value) for value in found.groups()[1:5])
        lines[number] = f"{found[1]}{x0:g} {y0 + MOVE_UM:g} {x1:g} {y1 + MOVE_UM:g}{found[6]}"
(bad / "mfe.lef").write_text("".join(lines))

# FF LIBERTY
lines = (good / "mfe_ff.lib").read_text().splitlines(keepends=True)
kept = []
depth = 0
for line in lines:
    if depth == 0 and line.strip() == f'pin("{REMOVED_PIN}") {{':
        depth = 1
        continue
    if depth:
        depth += line.count("{") - line.count("}")
        continue
    kept.append(line)
if depth or len(kept) == len(lines):
    sys.exit(f"no pin {REMOVED_PIN} in {good / 'mfe_ff.lib'}")
(bad / "mfe_ff.lib").write_text("".join(kept))
