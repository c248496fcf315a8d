#!/usr/bin/env python3
"""Check that a level's hand-off views are all there and read back, or that the check fails on spoilt copies."""

import argparse
import concurrent.futures
import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK_TCL = ROOT / "flow" / "handoff_check.tcl"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
MACROS = ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")
SUPPLIES = ("VDD", "VSS")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL"}
MESSAGE = re.compile(r"warning|error", re.IGNORECASE)
OUTLINE_LAYERS = ("DIEAREA", "BOUNDARY")

SLACK_TOLERANCE_PS = 0.5

ITEMS = ["files", "run", "gds", "lef", "liberty", "netlist"] + \
        [f"spef:{corner}" for corner in CORNERS] + \
        [f"sdc:{mode}_{corner}" for mode in MODES for corner in CORNERS]


def view_names(level):
    names = ["svu.gds", "svu.v", "svu_physical.v", "svu.lef", "manifest.toml"]
    names += [f"svu_{corner}.{kind}" for corner in CORNERS for kind in ("spef", "lib")]
    names += [f"svu_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    names += [f"reports/timing/{mode}_{corner}_{kind}.rpt" for mode in MODES for corner in CORNERS
              for kind in ("setup", "hold")]
    names += [f"reports/ir/{net}.{kind}" for net in SUPPLIES for kind in ("rpt", "voltage.csv")]
    if level == "svu_eco":
        names += ["eco/changes.txt"] + [f"eco/{path.name}" for path in sorted((ROOT / "eco").glob("*.tcl"))]
    return names


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def overlaps(box, other):
    return min(box[2], other[2]) - max(box[0], other[0]) > 1e-6 and \
        min(box[3], other[3]) - max(box[1], other[1]) > 1e-6


def netlist_ports(path):
    """Port name -> direction of the top module, buses expanded."""
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")
    with open(path) as source:
        for line in source:
            if line.startswith("endmodule"):
                break
            found = declaration.match(line)
            if not found:
                continue
            direction, high, low, name = found.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def macro_counts(path):
    counts = dict.fromkeys(MACROS, 0)
    with open(path) as source:
        for line in source:
            words = line.split(None, 1)
            if words and words[0] in counts:
                counts[words[0]] += 1
    return counts


class Check:
    def __init__(self, folder, reference, height, jobs, openroad, layer_map):
        self.layers = read_layer_map(layer_map)
        self.folder = folder
        self.reference = reference
        self.width = 2 * height
        self.height = height
        self.notch = (self.width * 3 / 4, height * 3 / 5, self.width, height)
        self.jobs = jobs
        self.openroad = openroad
        self.results = {}
        self.notes = []
        self.manifest = {}

    def result(self, item, ok, detail):
        if item in self.results and not self.results[item][0]:
            return
        self.results[item] = (ok, detail)

    def fail(self, item, detail):
        self.results[item] = (False, detail)

    def fail_with(self, item, problems):
        shown = "; ".join(problems[:3])
        if len(problems) > 3:
            shown += f"; and {len(problems) - 3} more"
        self.fail(item, shown)

    # MANIFEST AND FILES
    def check_files(self, level):
        missing = [name for name in view_names(level)
                   if not (self.folder / name).is_file() or (self.folder / name).stat().st_size == 0]
        listed = {entry["path"]: entry for entry in self.manifest.get("file", [])}
        on_disk = {path.relative_to(self.folder).as_posix() for path in self.folder.rglob("*")
                   if path.is_file() and path.name != "manifest.toml"}
        wrong = []
        for name in sorted(on_disk):
            entry = listed.get(name)
            path = self.folder / name
            if entry is None or entry["size"] != path.stat().st_size or entry["sha256"] != sha256(path):
                wrong.append(name)
        unlisted_gone = sorted(set(listed) - on_disk)
        if missing or wrong or unlisted_gone:
            detail = "; ".join(part for part in (
                f"missing or empty: {', '.join(missing)}" if missing else "",
                f"not as the manifest lists: {', '.join(wrong)}" if wrong else "",
                f"listed but absent: {', '.join(unlisted_gone)}" if unlisted_gone else "") if part)
            self.fail("files", detail)
        else:
            self.result("files", True, f"{len(on_disk)} files match the manifest")

    def check_run(self):
        layout = ROOT / self.manifest.get("layout", "")
        run_hash = self.manifest.get("signoff_layout_sha256", "")
        hand_off_hash = self.manifest.get("layout_sha256", "")
        if not run_hash:
            self.fail("run", "the sign-off run does not list the layout among its inputs")
        elif run_hash != hand_off_hash:
            self.fail("run", "the sign-off run judged another layout than the views were written from")
        elif not layout.is_file() or sha256(layout) != hand_off_hash:
            self.fail("run", f"{self.manifest.get('layout')} has changed since the hand-off")
        else:
            self.result("run", True, self.manifest.get("signoff_verdict", ""))

    # GDS
    def check_gds(self):
        try:
            import klayout.db as db
        except ImportError as error:
            self.fail("gds", f"klayout cannot be imported: {error}")
            return
        layout = db.Layout()
        layout.read(str(self.folder / "svu.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        if tops != ["svu"]:
            self.fail("gds", f"top cells {tops}, not svu alone")
            return
        top = layout.top_cell()
        micron = 1 / layout.dbu
        die = db.Box(0, 0, round(self.width * micron), round(self.height * micron))
        if not die.contains(top.bbox().p1) or not die.contains(top.bbox().p2):
            self.fail("gds", f"layout {top.dbbox()} leaves the die")
        counts = dict.fromkeys(MACROS, 0)
        empty = set()
        for instance in top.each_inst():
            name = instance.cell.name
            if name in counts:
                counts[name] += 1
                if instance.cell.is_empty() or instance.cell.bbox().empty():
                    empty.add(name)
        wanted = macro_counts(self.folder / "svu.v")
        if counts != wanted:
            self.fail("gds", f"macro instances {counts}, the netlist has {wanted}")
        notch = db.Box(round(self.notch[0] * micron) + 1, round(self.notch[1] * micron) + 1,
                       round(self.notch[2] * micron) - 1, round(self.notch[3] * micron) - 1)
        inside, markers = {}, {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            number = f"{info.layer}/{info.datatype}"
            shapes = top.begin_shapes_rec_overlapping(index, notch)
            while not shapes.at_end():
                if self.layers.get(number, "") in OUTLINE_LAYERS:
                    pass
                elif number in self.layers:
                    inside[number] = inside.get(number, 0) + 1
                else:
                    markers[number] = markers.get(number, 0) + 1
                shapes.next()
        if inside:
            self.fail("gds", f"shapes in the notch on {', '.join(f'{self.layers[key]} ({key})' for key in inside)}")
        if markers:
            self.notes.append(f"gds: layers outside the kit's layer map hold shapes in the notch, "
                              f"{', '.join(f'{key} ({count})' for key, count in markers.items())}, as the flow "
                              "writes the notch's placement blockage")
        if empty:
            self.notes.append(f"gds: the macro cells {', '.join(sorted(empty))} hold no layout, since the kit "
                              "ships none for them; the parent merges the memories' own GDS by cell name")
        self.result("gds", True, f"top svu, {sum(counts.values())} macro instances, nothing in the notch")

    # OPENROAD SESSIONS
    def session(self, part, name, **values):
        environment = dict(os.environ, HANDOFF_PART=part, HANDOFF_LEFS=" ".join(self.manifest["kit"]["lef"]))
        environment.update({f"HANDOFF_{key.upper()}": str(value) for key, value in values.items()})
        log = self.reference / f"check_{self.folder.name}_{name}.log"
        with open(log, "w") as output:
            subprocess.run([self.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", str(CHECK_TCL)],
                           stdout=output, stderr=subprocess.STDOUT, env=environment, cwd=ROOT, check=False)
        steps, facts, step, done = {}, [], None, False
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("HANDOFF begin "):
                step = line.split(None, 2)[2]
                steps[step] = []
            elif line.startswith("HANDOFF end "):
                step = None
            elif line.startswith("HANDOFF error "):
                label, message = line[len("HANDOFF error "):].split(": ", 1)
                steps.setdefault(label, []).append(message)
            elif line.startswith("HANDOFF fact "):
                facts.append(line.split()[2:])
            elif line.startswith("HANDOFF done"):
                done = True
            elif step is not None and MESSAGE.search(line):
                steps[step].append(line.strip())
        return {"steps": steps, "facts": facts, "done": done, "log": log}

    def problems(self, session, step):
        if not session["done"]:
            return [f"the session stopped early, see {session['log']}"]
        if step not in session["steps"]:
            return [f"step {step} did not run, see {session['log']}"]
        return session["steps"][step]

    def check_abstract(self, session, ports):
        problems = self.problems(session, "lef")
        facts = session["facts"]
        sizes = [fact for fact in facts if fact[0] == "size"]
        classes = [fact[1] for fact in facts if fact[0] == "class"]
        pins = {fact[1]: (fact[2], fact[3]) for fact in facts if fact[0] == "pin"}
        shapes = [fact for fact in facts if fact[0] in ("pin_shape", "obstruction")]
        if not sizes:
            problems.append("no MACRO svu")
        else:
            width, height = map(float, sizes[0][1:3])
            if abs(width - self.width) > 1e-3 or abs(height - self.height) > 1e-3:
                problems.append(f"size {width} by {height}, not {self.width:g} by {self.height:g}")
        if classes and classes[0] != "BLOCK":
            problems.append(f"class {classes[0]}")
        signals = {name for name, (_, kind) in pins.items() if kind not in ("POWER", "GROUND")}
        if signals != set(ports):
            extra, lacking = sorted(signals - set(ports)), sorted(set(ports) - signals)
            problems.append(f"pins differ from the netlist's ports (extra {extra[:5]}, lacking {lacking[:5]})")
        turned = [name for name in signals & set(ports) if pins[name][0].lower() != ports[name]]
        if turned:
            problems.append(f"pins with another direction than the netlist's: {turned[:5]}")
        for net, kind in zip(SUPPLIES, ("POWER", "GROUND")):
            layers = {fact[2] for fact in shapes if fact[0] == "pin_shape" and fact[1] == net}
            if pins.get(net, ("", ""))[1] != kind or "M9" not in layers:
                problems.append(f"no {kind.lower()} pin {net} on M9")
        inside = sorted({f"{fact[0]} {fact[1] if fact[0] == 'obstruction' else fact[2]}" for fact in shapes
                         if overlaps(tuple(map(float, fact[-4:])), self.notch)})
        if inside:
            problems.append(f"shapes in the notch: {', '.join(inside)}")
        if problems:
            self.fail_with("lef", problems)
        else:
            obstructed = sorted({fact[1] for fact in shapes if fact[0] == "obstruction"})
            self.result("lef", True, f"{len(signals)} signal pins, supply pins on M9, notch free, "
                                     f"obstructions on {' '.join(obstructed)}")

    def check_models(self, session, ports):
        problems = []
        for corner in CORNERS:
            problems += self.problems(session, f"liberty:svu_{corner}.lib")
            model_pins = {fact[2] for fact in session["facts"] if fact[0] == "model_pin" and fact[1] == f"svu_{corner}"}
            if model_pins != set(ports):
                problems.append(f"svu_{corner}.lib: pins differ from the netlist's ports "
                                f"(extra {sorted(model_pins - set(ports))[:5]}, lacking {sorted(set(ports) - model_pins)[:5]})")
        delays = {corner: clock_to_output(self.folder / f"svu_{corner}.lib") for corner in CORNERS}
        if None in delays.values() or not delays["SS"] > delays["TT"] > delays["FF"]:
            problems.append(f"longest clock to output by corner {delays}, not falling from SS to FF")
        if problems:
            self.fail_with("liberty", problems)
        else:
            shown = ", ".join(f"{corner} {delay:.1f} ps" for corner, delay in delays.items())
            self.result("liberty", True, f"three models read, longest clock to output {shown}")

    def check_physical(self, session, timing):
        problems = self.problems(session, "link") + self.problems(timing, "link")
        with_cells = {fact[1]: int(fact[2]) for fact in session["facts"] if fact[0] == "instances"}
        without = {fact[1]: int(fact[2]) for fact in timing["facts"] if fact[0] == "instances"}
        physical = sum(count for kind, count in with_cells.items() if kind in PHYSICAL_TYPES)
        left = sum(count for kind, count in without.items() if kind in PHYSICAL_TYPES)
        if left:
            problems.append(f"svu.v holds {left} physical-only cells")
        if not physical:
            problems.append("svu_physical.v holds no physical-only cell")
        if sum(with_cells.values()) - physical != sum(without.values()):
            problems.append(f"svu_physical.v less its physical cells has {sum(with_cells.values()) - physical} "
                            f"instances, svu.v {sum(without.values())}")
        if problems:
            self.fail_with("netlist", problems)
        else:
            self.result("netlist", True, f"both link, {sum(without.values())} instances and {physical} physical-only cells")

    def check_timing(self, session, mode, corner):
        if mode == "func":
            problems = self.problems(session, "spef")
            unannotated = [fact[1] for fact in session["facts"] if fact[0] == "unannotated"]
            if unannotated:
                problems.append(f"{len(unannotated)} loaded nets without parasitics, first {unannotated[0]}")
            if problems:
                self.fail_with(f"spef:{corner}", problems)
            else:
                self.result(f"spef:{corner}", True, "read with no warning, every loaded net annotated")

        item = f"sdc:{mode}_{corner}"
        problems = self.problems(session, "sdc")
        slack_file = self.reference / f"check_{self.folder.name}_{mode}_{corner}.slack"
        reference_file = self.reference / f"svu_{mode}_{corner}.slack"
        if not problems:
            if not reference_file.is_file():
                problems.append(f"no reference slack {reference_file}")
            elif not slack_file.is_file():
                problems.append("no slack was written")
            else:
                problems += compare_slack(reference_file, slack_file, reference_file.with_suffix(".arrival"),
                                          self.notes, item)
        if problems:
            self.fail_with(item, problems)
        else:
            self.result(item, True, "read with no warning, slack as the project constraints give")

    def run(self, only):
        manifest_path = self.folder / "manifest.toml"
        if not manifest_path.is_file():
            for item in only:
                self.fail(item, "no manifest.toml")
            return
        self.manifest = tomllib.loads(manifest_path.read_text())
        level = self.manifest.get("level", "")
        if "files" in only:
            self.check_files(level)
        if "run" in only:
            self.check_run()
        if "gds" in only:
            self.check_gds()

        ports = netlist_ports(self.folder / "svu.v") if (self.folder / "svu.v").is_file() else {}
        kit = self.manifest["kit"]
        netlist = self.folder / "svu.v"
        tasks = {}
        with concurrent.futures.ThreadPoolExecutor(self.jobs) as pool:
            if "lef" in only or "liberty" in only:
                models = " ".join(str(self.folder / f"svu_{corner}.lib") for corner in CORNERS)
                tasks["abstract"] = pool.submit(self.session, "abstract", "abstract",
                                                abstract=self.folder / "svu.lef", models=models)
            if "netlist" in only:
                tasks["physical"] = pool.submit(self.session, "physical", "physical",
                                                netlist=self.folder / "svu_physical.v")
            for mode in MODES:
                for corner in CORNERS:
                    wanted = {f"sdc:{mode}_{corner}"} | ({f"spef:{corner}"} if mode == "func" else set()) | \
                             ({"netlist"} if (mode, corner) == ("func", "SS") else set())
                    if wanted & set(only):
                        tasks[(mode, corner)] = pool.submit(
                            self.session, "timing", f"{mode}_{corner}", libs=" ".join(kit[f"lib_{corner}"]),
                            netlist=netlist, spef=self.folder / f"svu_{corner}.spef",
                            sdc=self.folder / f"svu_{mode}_{corner}.sdc",
                            slack=self.reference / f"check_{self.folder.name}_{mode}_{corner}.slack")
        sessions = {key: task.result() for key, task in tasks.items()}
        if "lef" in only:
            self.check_abstract(sessions["abstract"], ports)
        if "liberty" in only:
            self.check_models(sessions["abstract"], ports)
        if "netlist" in only:
            self.check_physical(sessions["physical"], sessions[("func", "SS")])
        for key, session in sessions.items():
            if isinstance(key, tuple):
                mode, corner = key
                if f"sdc:{mode}_{corner}" in only or f"spef:{corner}" in only:
                    self.check_timing(session, mode, corner)
        for item in only:
            if item not in self.results:
                self.fail(item, "not judged")

    def report(self, only, summary=True):
        for item in only:
            ok, detail = self.results[item]
            print(f"{'PASS' if ok else 'FAIL'} {item} ({detail})")
        for note in self.notes:
            print(f"note: {note}")
        failed = sum(1 for item in only if not self.results[item][0])
        if summary:
            print(f"{len(only) - failed} passed, {failed} failed")
        return failed


def clock_to_output(path):
    """The longest first entry of an output's rise table, as a figure to compare corners by."""
    if not path.is_file():
        return None
    longest = None
    text = path.read_text(errors="replace")
    for found in re.finditer(r'timing_type : rising_edge;(?:(?!timing\(\)).)*?cell_rise\(\w+\) \{\s*values\("([-\d.]+)',
                             text, re.DOTALL):
        value = float(found.group(1))
        longest = value if longest is None else max(longest, value)
    return longest


def read_layer_map(path):
    """GDS layer and datatype -> name, from the layer map of a KLayout technology file."""
    text = path.read_text()
    layers = {}
    for name, number in re.findall(r"'([\w.]+) : (\d+/\d+)'", text):
        layers.setdefault(number, name)
    return layers


def read_slack(path):
    slack = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 3:
            slack[words[0]] = (words[1], words[2])
    return slack


def compare_slack(reference_file, slack_file, arrival_file, notes, item):
    """Register pins keep the project's slack; ports may differ by their resolved clock arrival."""
    # A numeric port delay carries neither the clock reconvergence credit nor
    # the arrival that an exception with -ignore_clock_latency leaves out.
    reference = read_slack(reference_file)
    found = read_slack(slack_file)
    arrivals = [float(word) for line in arrival_file.read_text().splitlines() for word in line.split()[1:]]
    port_bound = max(arrivals, default=0.0) + SLACK_TOLERANCE_PS
    problems = []
    for endpoint in sorted(set(reference) ^ set(found)):
        slack = reference.get(endpoint) or found.get(endpoint)
        if slack != ("INF", "INF"):
            side = "only the project's" if endpoint in reference else "only the standalone"
            problems.append(f"{endpoint} is an endpoint of {side} constraints")
    worst_port = 0.0
    for endpoint in sorted(set(reference) & set(found)):
        for side, expected, seen in zip(("setup", "hold"), reference[endpoint], found[endpoint]):
            if expected == seen:
                continue
            try:
                difference = float(seen) - float(expected)
            except ValueError:
                problems.append(f"{endpoint} {side} slack {seen}, the project's {expected}")
                continue
            bound = SLACK_TOLERANCE_PS if "/" in endpoint else port_bound
            if abs(difference) > bound:
                problems.append(f"{endpoint} {side} slack {float(seen):.1f} ps, the project's {float(expected):.1f}")
            elif "/" not in endpoint and abs(difference) > abs(worst_port):
                worst_port = difference
    if not problems and abs(worst_port) > SLACK_TOLERANCE_PS:
        notes.append(f"{item}: port slack differs from the project constraints' by up to {worst_port:+.1f} ps")
    return problems


# SPOILT COPIES
def notch_box(case, notch):
    """A case's box in um, given from the lower left corner of the level's notch."""
    x, y = notch[0], notch[1]
    left, bottom, right, top = case["notch_box"]
    return [round(x + left, 3), round(y + bottom, 3), round(x + right, 3), round(y + top, 3)]


def spoil(case, source, target, notch):
    """A copy of the folder with one fault planted, as the case describes it."""
    if target.exists():
        shutil.rmtree(target)
    for path in source.rglob("*"):
        if path.is_file():
            copy = target / path.relative_to(source)
            copy.parent.mkdir(parents=True, exist_ok=True)
            os.link(path, copy)
    edited = target / case["file"]
    if case["edit"] == "remove":
        edited.unlink()
        return
    if case["edit"] == "shape":
        plant_shape(edited, case["layer"], notch_box(case, notch))
        return
    text = edited.read_text(errors="replace")
    edited.unlink()
    if case["edit"] == "replace":
        replacement = case["text"]
        if "notch_box" in case:
            replacement = replacement.replace("{notch_box}", " ".join(f"{value:g}" for value in notch_box(case, notch)))
        changed, count = re.subn(case["pattern"], replacement, text, count=1, flags=re.MULTILINE)
        if count != 1:
            raise ValueError(f"case {case['name']}: pattern not found in {case['file']}")
        text = changed
    elif case["edit"] == "append":
        text += case["text"]
    elif case["edit"] == "copy":
        text = (target / case["from"]).read_text(errors="replace")
        for old, new in case.get("rename", {}).items():
            text = text.replace(old, new)
    edited.write_text(text)
    if case["file"] != "manifest.toml":
        update_manifest(target / "manifest.toml", case["file"], edited)


def update_manifest(manifest, name, path):
    text = manifest.read_text()
    manifest.unlink()
    entry = re.compile(rf'(path = "{re.escape(name)}"\nsize = )\d+(\nsha256 = )"\w+"')
    text = entry.sub(lambda found: f'{found.group(1)}{path.stat().st_size}{found.group(2)}"{sha256(path)}"', text)
    manifest.write_text(text)


def plant_shape(path, layer, box):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    layout.top_cell().shapes(layout.layer(*layer)).insert(db.DBox(*box))
    path.unlink()
    layout.write(str(path))
    update_manifest(path.parent / "manifest.toml", path.name, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("check", "bad"))
    parser.add_argument("--folder", required=True, type=pathlib.Path, help="one level's hand-off folder")
    parser.add_argument("--reference", required=True, type=pathlib.Path,
                        help="the level's work folder, with the slack that the project constraints give")
    parser.add_argument("--height", required=True, type=float, help="outline height in um")
    parser.add_argument("--cases", type=pathlib.Path, help="spoilt copies to check (bad)")
    parser.add_argument("--work", type=pathlib.Path, help="folder for the spoilt copies (bad)")
    parser.add_argument("--only", nargs="+", choices=ITEMS, default=ITEMS)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--layer-map", required=True, type=pathlib.Path,
                        help="KLayout technology file whose LEF/DEF layer map names the kit's GDS layers")
    args = parser.parse_args()

    if args.command == "check":
        check = Check(args.folder, args.reference, args.height, args.jobs, args.openroad, args.layer_map)
        print(f"hand-off check of {args.folder}")
        check.run(args.only)
        return 1 if check.report(args.only) else 0

    cases = tomllib.loads(args.cases.read_text())["case"]
    missed = 0
    for case in cases:
        copy = args.work / case["name"]
        notch = Check(args.folder, args.reference, args.height, args.jobs, args.openroad, args.layer_map).notch
        spoil(case, args.folder, copy, notch)
        check = Check(copy, args.reference, args.height, args.jobs, args.openroad, args.layer_map)
        print(f"=== {case['name']}: {case['reason']}")
        check.run(case["only"])
        check.report(case["only"], summary=False)
        failed = sorted(item for item in case["only"] if not check.results[item][0])
        if failed == sorted(case["fails"]):
            print(f"PASS {case['name']} (the check fails on {', '.join(failed)})")
        else:
            print(f"FAIL {case['name']} (the check failed on {failed or 'nothing'}, expected {case['fails']})")
            missed += 1
        shutil.rmtree(copy)
    print(f"{len(cases) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
