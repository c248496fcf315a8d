#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import time

MODELS = ["spill_fill", "pipe"]

# Each probe turns off one rule of the design and must end in the
# counterexample that the rule prevents.
PROBES = [
    ("spill_fill", "ONE_TRANSFER_PER_CONTEXT", "two writes to one address are never outstanding"),
    ("spill_fill", "REFILL_CANCELS_SPILL", "a live spill victim is neither the top nor the second page"),
    ("spill_fill", "OWN_SPILL", "pending work drains once traffic stops"),
    ("spill_fill", "OWN_SPILL_LEVEL", "pending work drains once traffic stops"),
    ("spill_fill", "FILL_RESERVES_SLOT", "stack shape"),
    ("spill_fill", "REFILL_WAITS_FOR_FILL", "pop crossing onto a page still filling"),
    ("spill_fill", "FILL_SLOT_HELD_TO_LANDING", "every resident page and every spilled page is current"),
    ("spill_fill", "VICTIM_ONE_SHORT", "pending work drains once traffic stops"),
    ("spill_fill", "FREE_ON_OKAY_ONLY", "every resident page and every spilled page is current"),
    ("spill_fill", "CORE_RESET_DRAINS", "two writes to one address are never outstanding"),
    ("spill_fill", "AXI_RESET_CLEARS_FABRIC", "write response while the link is down"),
    ("spill_fill", "VICTIM_ABOVE_FILL", "pending work drains once traffic stops"),
    ("pipe", "REFILL_FORWARDED_INTO_C", "held operations complete once traffic stops"),
    ("pipe", "REFILL_CANCELS_SPILL", "the context flops name the pages the context holds"),
    ("pipe", "FREE_WHEN_CLEAR_APPLIED", "the context flops name the pages the context holds"),
    ("pipe", "SPARE_RECLAIM_WAITS_FOR_GRANT", "pop returns an entry other than the one pushed there"),
]

# A probe that needs more than one switch names its own substitutions here.
SUBSTITUTIONS = {
    "VICTIM_ABOVE_FILL": [("  VICTIM_MIN : 4;", "  VICTIM_MIN : 3;"),
                          ("  VICTIM_ONE_SHORT : true;", "  VICTIM_ONE_SHORT : false;")],
}


def build(source, name, build_dir, threads):
    c_file = build_dir / f"{name}.c"
    binary = build_dir / name
    subprocess.run(["rumur", "--threads", str(threads), "--deadlock-detection", "off",
                    "--output", str(c_file), str(source)], check=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", str(binary), str(c_file), "-lpthread"],
                   check=True)
    return binary


def verify(binary, log, limit):
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            result = subprocess.run([str(binary)], stdout=out, stderr=subprocess.STDOUT,
                                    timeout=limit)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.monotonic() - start
    text = pathlib.Path(log).read_text(errors="replace")
    found = re.search(r"^\s+(\d+) states, (\d+) rules fired", text, re.M)
    states = int(found.group(1)) if found else None
    return code, text, states, seconds


def first_error(text):
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if "liveness property" in line and "violated" in line:
            return line.strip()
        if "error trace for the error" in line:
            for following in lines[index + 1:index + 4]:
                if following.strip():
                    return following.strip()
    return "no error reported"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/model")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=int, default=300, help="seconds per run")
    parser.add_argument("--probes", action="store_true")
    parser.add_argument("models", nargs="*", default=MODELS)
    args = parser.parse_args()

    if not 1 <= args.threads <= 4:
        sys.exit("thread count must be 1 to 4")
    here = pathlib.Path(__file__).resolve().parent
    build_dir = pathlib.Path(args.build)
    build_dir.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0

    # MODELS
    for name in args.models:
        binary = build(here / f"{name}.m", name, build_dir, args.threads)
        code, text, states, seconds = verify(binary, build_dir / f"{name}.log", args.limit)
        if code is None:
            verdict, detail = "FAIL", f"no result within {args.limit} s"
        elif code == 0 and "No error found." in text and states:
            verdict, detail = "PASS", f"{states} states"
        else:
            verdict, detail = "FAIL", first_error(text)
        print(f"{verdict} {name}: {detail}, {seconds:.0f} s", flush=True)
        passed += verdict == "PASS"
        failed += verdict == "FAIL"

    # PROBES
    if args.probes:
        for model, switch, expected in PROBES:
            if model not in args.models:
                continue
            source = (here / f"{model}.m").read_text()
            changes = SUBSTITUTIONS.get(switch, [(f"  {switch} : true;", f"  {switch} : false;")])
            for old, new in changes:
                if source.count(old) != 1:
                    sys.exit(f"probe {switch}: '{old.strip()}' not found once in {model}.m")
                source = source.replace(old, new)
            name = f"{model}_{switch.lower()}"
            probe_source = build_dir / f"{name}.m"
            probe_source.write_text(source)
            binary = build(probe_source, name, build_dir, args.threads)
            code, text, states, seconds = verify(binary, build_dir / f"{name}.log", args.limit)
            error = first_error(text)
            if code is None:
                verdict, detail = "FAIL", f"no result within {args.limit} s"
            elif code != 0 and expected in error:
                verdict, detail = "PASS", f"fails as expected: {error}"
            else:
                verdict, detail = "FAIL", f"expected '{expected}', got: {error}"
            print(f"{verdict} probe {name}: {detail}, {seconds:.0f} s", flush=True)
            passed += verdict == "PASS"
            failed += verdict == "FAIL"

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
