#!/usr/bin/env python3
"""Hold at FF behind every net that the ECO changed, in svu_lp and in svu_lp_meco."""
import argparse
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from tap_slack import sign_off_slack  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--endpoints", required=True, help="net, kind and endpoint, from eco/tap_slack.tcl")
    parser.add_argument("--base", required=True, help="svu_lp's sign-off table at FF")
    parser.add_argument("--eco", required=True, help="svu_lp_meco's sign-off table at FF")
    args = parser.parse_args()

    base = sign_off_slack(args.base, "min", {"hold", "output hold"})
    eco = sign_off_slack(args.eco, "min", {"hold", "output hold"})
    pins = set()
    with open(args.endpoints) as file:
        for line in file:
            pins.add(line.rstrip("\n").split("\t")[2])
    timed = sorted(pin for pin in pins if pin in base and pin in eco)
    if not timed:
        sys.exit("edit hold: no endpoint behind the changed nets has a hold slack in both tables")
    untimed = len(pins) - len(timed)
    worst_base = min(timed, key=lambda pin: base[pin])
    worst_eco = min(timed, key=lambda pin: eco[pin])
    moved = sorted(timed, key=lambda pin: eco[pin] - base[pin])
    print(f"edit hold: {len(timed)} endpoints behind the changed nets, {untimed} without a hold check in both tables")
    print(f"edit hold: worst at FF {base[worst_base] * 1000:.1f} ps in svu_lp ({worst_base}), "
          f"{eco[worst_eco] * 1000:.1f} ps in svu_lp_meco ({worst_eco})")
    print(f"{'endpoint':64} {'svu_lp ps':>10} {'svu_lp_meco ps':>15} {'change ps':>10}")
    for pin in moved[:10]:
        print(f"{pin:64} {base[pin] * 1000:10.1f} {eco[pin] * 1000:15.1f} {(eco[pin] - base[pin]) * 1000:10.1f}")
    if eco[worst_eco] < 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
