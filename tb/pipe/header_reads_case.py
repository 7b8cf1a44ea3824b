import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model import packets  # noqa: E402
from model.gen_cases import Builder, emit  # noqa: E402

COMMAND = "python3 tb/pipe/header_reads_case.py"
FRAMES = 150
SHORTEST_GAP = 12
LONGEST_GAP = 20


# Minimum frames on every port, each after a gap drawn from 12 to 20 bytes. While a stopped
# egress keeps its TX FIFO above 128 words, the port is granted on a fixed loop, so the random gaps
# spread the grants over every cycle between two commits and some of them fall on a header write.
def header_reads():
    b = Builder(seed=47)
    for number in range(FRAMES):
        for port in range(8):
            gap = b.rng.randint(SHORTEST_GAP, LONGEST_GAP)
            b.add(packets.plain_frame(60, 1000 * port + number), port=port, gap=gap)
    return b, "minimum frames on all eight ports after random gaps of 12 to 20 bytes"


if __name__ == "__main__":
    builder, description = header_reads()
    emit(os.path.join(ROOT, "tests", "cases"), "header_reads", builder, description, COMMAND)
