import argparse
import sys

from . import image, integrity
from .casefile import Case, CaseError, Offered, compare, read_case, read_expect, write_expect
from .match import ModelError

# OUTAGES
# RXC of a lost port returns RECOVER_BYTES (10 us) before back. The receive-clock monitor
# releases the port 9.9 to 11 us after RXC returns, so no frame of the port may start from
# EDGE_BYTES before back to RELEASE_SPREAD after it.
KINDS = {"L": "lost", "R": "reset"}
RECOVER_BYTES = 1250
RELEASE_SPREAD = 125 + image.EDGE_BYTES


def outages(case):
    """The outage lines of a case as the model's events."""
    for item in case.outages:
        if item.kind != "L":
            continue
        for start, frame in image.arrival_times(case.frames):
            if frame.port == item.port and -image.EDGE_BYTES < start - item.back < RELEASE_SPREAD:
                raise CaseError(f"line {item.line}: frame of line {frame.line} starts while the "
                                "receive-clock monitor may release the port")
    return [image.Outage(item.port, KINDS[item.kind], item.stop, item.back) for item in case.outages]


def expect(case, missing=(), stalls=(), uncut=(), injections=(), not_ready=()):
    return image.run(case, missing, outages(case), stalls, uncut, injections, not_ready)


def stall(text):
    """EGRESS:BYTES, an egress port that starts no frame before that byte time."""
    try:
        egress, until = (int(item, 0) for item in text.split(":"))
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text!r} is not EGRESS:BYTES") from None
    return image.Stall(egress, until)


def injection(text):
    try:
        return integrity.injection(text)
    except ValueError as error:
        raise argparse.ArgumentTypeError(str(error)) from None


def frame_key(text):
    try:
        return integrity.frame_key(text)
    except ValueError as error:
        raise argparse.ArgumentTypeError(str(error)) from None


def missing_frames(case, expected, observed):
    """Offered frames whose output is absent from observed, found per egress in order."""
    # Each frame runs alone at its own start time, so that the outages of its port meet it as
    # they do in the whole case.
    outputs = {}
    for start, frame in image.arrival_times(case.frames):
        alone = Offered(frame.port, start, frame.kind, frame.data, frame.line)
        single = expect(Case(case.writes, [alone], [o for o in case.outages if o.port == frame.port]))
        outputs[id(frame)] = [f for f in single.frames]
    missing = []
    for egress in range(8):
        got = [f for f in observed.frames if f[0] == egress]
        position = 0
        for frame in image.arrival_order(case.frames):
            if image.egress_of(frame.port) != egress or not outputs[id(frame)]:
                continue
            if position < len(got) and got[position] == outputs[id(frame)][0]:
                position += 1
            else:
                missing.append(frame)
    return missing


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.run")
    parser.add_argument("cases", nargs="+", help="case files; the expect file is written beside each")
    parser.add_argument("--check", metavar="OBSERVED",
                        help="compare an observed file against the model instead of writing")
    parser.add_argument("--allow-missing", action="store_true",
                        help="frames absent from OBSERVED are taken as buffer-full drops")
    parser.add_argument("--stall", type=stall, action="append", default=[], metavar="EGRESS:BYTES",
                        help="the egress port starts no frame before this byte time of the case")
    parser.add_argument("--uncut", type=int, action="append", default=[], metavar="PORT",
                        help="the MAC of this port passes overlong frames whole")
    parser.add_argument("--inject", type=injection, action="append", default=[],
                        metavar="POINT,PORT,FRAME,WORD,INDEX,KIND,BIT[,EXTENT]",
                        help="flip a bit of frame FRAME of card ingress port PORT as PIPE_INJECT does. "
                             "EXTENT at the header point: 0 if the slot is never read, else 1, or for "
                             "two bits the number of the port's frames lost from FRAME on (default 1)")
    parser.add_argument("--tx-not-ready", type=frame_key, action="append", default=[], metavar="PORT,FRAME",
                        help="the transmit port is not ready while frame FRAME of ingress port PORT "
                             "is written, so the egress discards it")
    parser.add_argument("--expect", metavar="PATH",
                        help="write the expect file of the one case here instead of beside it")
    args = parser.parse_args(argv)
    if (args.expect or args.check) and len(args.cases) != 1:
        parser.error("--check and --expect take exactly one case")
    try:
        if args.check:
            case = read_case(args.cases[0])
            observed = read_expect(args.check)
            missing = []
            if args.allow_missing:
                missing = missing_frames(case, expect(case), observed)
            problems = compare(expect(case, missing, args.stall, set(args.uncut), args.inject,
                                      args.tx_not_ready), observed)
            for problem in problems:
                print(problem)
            print(f"{args.check}: {len(missing)} frames taken as dropped, "
                  f"{len(problems)} mismatches")
            return 1 if problems else 0
        for path in args.cases:
            if not path.endswith(".case"):
                parser.error(f"{path} is not a .case file")
            options = "".join(f" --stall {item.egress}:{item.until}" for item in args.stall)
            options += "".join(f" --uncut {port}" for port in args.uncut)
            options += "".join(" --inject=" + str(item).split()[1] for item in args.inject)
            options += "".join(f" --tx-not-ready={port},{frame}" for port, frame in args.tx_not_ready)
            write_expect(args.expect or path[:-len(".case")] + ".expect",
                         expect(read_case(path), (), args.stall, set(args.uncut), args.inject,
                                args.tx_not_ready),
                         [f"written by python3 -m model.run{options} from {path.split('/')[-1]}"])
    except (CaseError, ModelError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
