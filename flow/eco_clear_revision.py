"""The clear step of an ECO revision: flow/eco_clear.py, with its search for a clear site reaching as far across
rows as along them (run with openroad -python, with eco_clear.py's arguments).

eco_clear.py looks for a site within 4 rows (1.08 um) above and below a cell and 8 um along the row. On the base of
run 036, whose deeper clock tree lays a leaf wire on M2 in most rows of lane 0's area, ECO 1's new qualification
flip-flops stand among those leaves, and one of them had no clear site within 4 rows; the nearest was 9 rows away,
5.7 um (run 037). Here the search takes the rows within the same 8 um, 30 rows of 0.27 um, and still picks the
nearest clear site by distance. The base's own ECO stage keeps eco_clear.py as it is, since every one of its cells
found a site within 4 rows and its signed-off layout is rebuilt from that file's content.
"""

import sys
from pathlib import Path

# eco_clear.py runs its main() when it is read, so its text is run here with the one line changed; the base's file
# stays byte for byte as its stage's content stamp holds it.
BASE_LINE = "\nROWS = 4\n"
REVISION_LINE = "\nROWS = 30\n"

path = Path(__file__).with_name("eco_clear.py")
source = path.read_text()
if source.count(BASE_LINE) != 1:
    sys.exit("eco_clear_revision: flow/eco_clear.py does not set ROWS = 4 exactly once")
exec(compile(source.replace(BASE_LINE, REVISION_LINE), str(path), "exec"), {"__name__": "__main__", "__file__": str(path)})
