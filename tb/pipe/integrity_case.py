import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model import packets  # noqa: E402
from model.gen_cases import Builder, configure, emit  # noqa: E402
from model.layout import BROADCAST_BASE, CUT_THROUGH_OFF, PIPE_CUT_THROUGH  # noqa: E402

COMMAND = "python3 tb/pipe/integrity_case.py"
FRAMES = 10


# Committed 1,518-byte frames on the first port of each pipe and minimum frames on the others.
# With the egress of the long frames stopped, they queue in the port buffer, so that their
# header slots are read rather than passed straight from the commit to the head.
def integrity_header():
    b = Builder(configure() + [(BROADCAST_BASE + PIPE_CUT_THROUGH, CUT_THROUGH_OFF)], seed=41)
    for number in range(FRAMES):
        for port in range(8):
            if port % 4 == 0:
                b.add(packets.plain_frame(1518, 100 * port + number), port=port)
            else:
                b.add(packets.plain_frame(60, 100 * port + number), port=port)
    return b, "cut-through off, 1,518-byte frames on ports 0 and 4 and minimum frames on the others"


if __name__ == "__main__":
    builder, description = integrity_header()
    emit(os.path.join(ROOT, "tests", "cases"), "integrity_header", builder, description, COMMAND)
