import dataclasses

import pytest

from model import image, run as runner
from model.casefile import Case, CaseError, Expect, read_case, write_case, write_expect
from model.gen_cases import SMALL, main as generate
from model.layout import (CNT_PORT_STRIDE, CNT_RX_ABORTED, CNT_RX_BYTES, CNT_RX_CLOCK_LOSS,
                          CNT_RX_ERRORS, CNT_RX_FRAMES, CNT_TX_FRAMES)


def built():
    builder, _ = SMALL["port_outages"]()
    return builder.case


def counter(expect, port, index):
    return expect.counters[CNT_PORT_STRIDE * port + index]


def fates(case):
    """Frames of each outage port sorted into cut, gone and kept."""
    events = runner.outages(case)
    result = {}
    for start, frame in image.arrival_times(case.frames):
        fate = image.outage_fate(start, frame, None, events)[0] if frame.port in (1, 5) else None
        result.setdefault(frame.port, []).append((fate, frame))
    return result


# CASE LINES
def test_outage_lines_read_back(tmp_path):
    case = built()
    path = tmp_path / "outages.case"
    write_case(path, case, ["outages"])
    again = read_case(path)
    assert [dataclasses.replace(item, line=0) for item in again.outages] == case.outages
    assert [(item.port, item.kind) for item in again.outages] == [(1, "L"), (5, "L")]
    assert len(again.frames) == len(case.frames)


@pytest.mark.parametrize("line", ["O 8 L 100 700", "O 1 X 100 700", "O 1 L 700 700", "O 1 L 100",
                                  "O 1 L 100 7g0", "O 1 lost 100 700"])
def test_malformed_outage_lines_are_refused(tmp_path, line):
    path = tmp_path / "bad.case"
    path.write_text("F 1 c G " + "00" * 60 + "\n" + line + "\n")
    with pytest.raises(CaseError, match="bad.case:2"):
        read_case(path)


def test_frame_start_in_the_release_spread_is_refused():
    case = built()
    outage = case.outages[0]
    frames = [f for f in case.frames if f.port == outage.port]
    start = dict((id(f), s) for s, f in image.arrival_times(case.frames))
    later = next(f for f in frames if start[id(f)] > outage.back)
    moved = dataclasses.replace(later, gap=later.gap - (start[id(later)] - outage.back) + 60)
    case.frames[case.frames.index(later)] = moved
    with pytest.raises(CaseError, match="release"):
        runner.expect(case)


# MODEL OUTPUT
def test_cut_frames_count_one_receive_error_each():
    case = built()
    expect = runner.expect(case)
    assert counter(expect, 1, CNT_RX_ERRORS) == 1
    assert counter(expect, 5, CNT_RX_ERRORS) == 2      # the RX_ER frame and the cut one
    assert counter(expect, 1, CNT_RX_CLOCK_LOSS) == counter(expect, 5, CNT_RX_CLOCK_LOSS) == 1
    assert counter(expect, 1, CNT_RX_ABORTED) == 1     # the bad frame granted early
    assert counter(expect, 5, CNT_RX_ABORTED) == 0


def test_cut_and_gone_frames_are_absent_and_the_rest_pass():
    case = built()
    expect = runner.expect(case)
    sent = [data for _, _, data in expect.frames]
    for port, frames in fates(case).items():
        kinds = [fate for fate, _ in frames]
        if port in (1, 5):
            assert kinds.count("cut") == 1 and kinds.count("gone") == 1, port
            assert kinds.index("gone") == kinds.index("cut") + 1, port
        good = [frame for fate, frame in frames if fate is None and frame.kind == "G"]
        assert all(frame.data in sent for frame in good), port
        assert all(frame.data not in sent for fate, frame in frames if fate), port
        assert counter(expect, port, CNT_RX_FRAMES) == len(good), port
        assert counter(expect, port, CNT_RX_BYTES) == sum(len(frame.data) for frame in good), port


def test_the_case_depends_on_its_outages():
    case = built()
    without = runner.expect(Case(case.writes, case.frames))
    with_outages = runner.expect(case)
    assert counter(without, 1, CNT_RX_ERRORS) == 0 and counter(without, 1, CNT_RX_CLOCK_LOSS) == 0
    assert counter(without, 1, CNT_RX_FRAMES) == counter(with_outages, 1, CNT_RX_FRAMES) + 2
    assert counter(without, 5, CNT_TX_FRAMES) == counter(with_outages, 5, CNT_TX_FRAMES) + 2


def test_a_reset_outage_counts_no_clock_loss():
    case = built()
    case.outages = [dataclasses.replace(item, kind="R") for item in case.outages]
    expect = runner.expect(case)
    assert counter(expect, 1, CNT_RX_ERRORS) == 1 and counter(expect, 5, CNT_RX_ERRORS) == 2
    assert counter(expect, 1, CNT_RX_CLOCK_LOSS) == counter(expect, 5, CNT_RX_CLOCK_LOSS) == 0


# CHECKER
def test_checker_takes_the_outages_from_the_case(tmp_path):
    generate(["--out", str(tmp_path)])
    case = tmp_path / "port_outages.case"
    assert runner.main([str(case), "--check", str(tmp_path / "port_outages.expect")]) == 0

    # the same expect file against the case without its outage lines
    bare = tmp_path / "bare.case"
    bare.write_text("".join(line for line in case.read_text().splitlines(True) if not line.startswith("O ")))
    assert runner.main([str(bare), "--check", str(tmp_path / "port_outages.expect")]) == 1

    # and a receive-error count other than the model's
    lines = (tmp_path / "port_outages.expect").read_text().splitlines()
    index = f"C {CNT_PORT_STRIDE * 1 + CNT_RX_ERRORS} 1"
    assert index in lines
    wrong = tmp_path / "wrong.expect"
    wrong.write_text("\n".join(line if line != index else index[:-1] + "0" for line in lines) + "\n")
    assert runner.main([str(case), "--check", str(wrong)]) == 1


def test_missing_frames_are_found_around_the_outages(tmp_path):
    case = built()
    expect = runner.expect(case)
    kept = fates(case)[5]
    after = [frame for fate, frame in kept if fate is None][-1]
    observed = Expect()
    observed.frames = [item for item in expect.frames if item[2] != after.data]
    observed.counters = dict(expect.counters)
    missing = runner.missing_frames(case, expect, observed)
    assert missing == [after]
    rerun = runner.expect(case, missing)
    assert counter(rerun, 5, CNT_RX_ERRORS) == 2 and counter(rerun, 5, CNT_RX_FRAMES) == \
        counter(expect, 5, CNT_RX_FRAMES)
    path = tmp_path / "observed.expect"
    write_expect(path, dataclasses.replace(rerun, frames=observed.frames))
    write_case(tmp_path / "port_outages.case", case, [])
    assert runner.main([str(tmp_path / "port_outages.case"), "--check", str(path), "--allow-missing"]) == 0
