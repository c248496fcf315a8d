#!/usr/bin/env python3
"""Slack at every endpoint behind the ECO's taps, from svu_lp's sign-off."""
import argparse
import collections
import sys


def sign_off_slack(path, side, kinds):
    """Worst slack in ns of each endpoint pin, from a sign-off timing table."""
    worst = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side or fields[2] not in kinds:
                continue
            slack = float(fields[4])
            pin = fields[5]
            worst[pin] = min(slack, worst.get(pin, slack))
    if not worst:
        sys.exit(f"tap slack: no {side} slack in {path}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--endpoints", required=True, help="net, signal and endpoint, from eco/tap_slack.tcl")
    parser.add_argument("--setup", required=True, help="sign-off table of the slow corner")
    parser.add_argument("--hold", required=True, help="sign-off table of the fast corner")
    parser.add_argument("--margin", type=float, default=50.0, help="setup slack in ps under which a tap is isolated")
    args = parser.parse_args()

    setup = sign_off_slack(args.setup, "max", {"setup", "output setup"})
    hold = sign_off_slack(args.hold, "min", {"hold", "output hold"})
    behind = collections.defaultdict(list)
    signals = {}
    with open(args.endpoints) as file:
        for line in file:
            net, signal, pin = line.rstrip("\n").split("\t")
            behind[net].append(pin)
            signals[net] = signal
    print(f"{'signal':28} {'net':12} {'endpoints':>9} {'setup SS ps':>12} {'hold FF ps':>11}  worst setup endpoint")
    short = []
    untimed = 0
    for net, pins in behind.items():
        timed = [pin for pin in pins if pin in setup]
        untimed += len(pins) - len(timed)
        if not timed:
            sys.exit(f"tap slack: no endpoint behind {net} has a setup slack in the sign-off table")
        worst_pin = min(timed, key=lambda pin: setup[pin])
        worst_setup = setup[worst_pin] * 1000
        worst_hold = min(hold[pin] for pin in pins if pin in hold) * 1000
        print(f"{signals[net]:28} {net:12} {len(pins):9d} {worst_setup:12.1f} {worst_hold:11.1f}  {worst_pin}")
        if worst_setup < args.margin:
            short.append(signals[net])
    print(f"tap slack: {sum(len(pins) for pins in behind.values())} endpoints behind {len(behind)} taps, "
          f"{untimed} without a setup check in the table (clock gates, macro pins or scan inputs)")
    if short:
        print(f"tap slack: under {args.margin:.0f} ps, isolate with a spare buffer: {' '.join(short)}")
        sys.exit(1)
    else:
        print(f"tap slack: every tap leaves at least {args.margin:.0f} ps of setup slack, so no tap is isolated")


if __name__ == "__main__":
    main()
