#!/usr/bin/env python3
# Each table of the extraction rules opens with "Metal N", the layer of the
# wire being measured, and every capacitance entry in it belongs to that layer
# whatever the layers above and below it. An entry of M3 UNDER 4 therefore
# takes the M3 factor and one of M4 OVER 3 the M4 factor. OVER, UNDER,
# OVER/UNDER and DIAGUNDER entries read "spacing coupling fringe resistance",
# and only the coupling and fringe columns scale. RESOVER entries hold only
# spacings and a resistance and are left as they are. M8 and up keep the kit's
# values.

import argparse
import gzip
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

CORNERS = ("SS", "TT", "FF")
VTS = ("LVT", "RVT", "SLVT")
GROUPS = ("fractional_drive", "slvt_sequential")
LOW_FACTOR = 1.10    # M1 to M3
HIGH_FACTOR = 1.06   # M4 to M7
TOLERANCE = 1e-7

CELL_START = re.compile(r'\s*cell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{')
SEQUENTIAL = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", re.M)
FRACTIONAL = re.compile(r"x\d*p\d+")
QUOTED = re.compile(r'"[^"]*"')
RULES_TABLE = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
RC_LINE = re.compile(r"(set_(?:layer|wire)_rc\s+(-layer\s+\w+|-via\s+\w+|-signal|-clock))(.*)$")


class Failure(Exception):
    pass


# KIT FILES
def kit_libraries(kit_dir, kit_script, selected=None):
    with open(kit_script) as stream:
        text = stream.read()
    body = re.search(r"^proc read_kit_libs .*?^\}", text, re.S | re.M)
    if not body:
        raise Failure(f"no read_kit_libs in {kit_script}")
    body = body.group(0)
    vts = re.search(r"foreach vt \{([^}]*)\}", body)
    patterns = re.search(r"foreach group \{([^}]*)\}", body)
    prefix = re.search(r"lib/NLDM/(\w+)\[format", body)
    if not (vts and patterns and prefix) or tuple(vts.group(1).split()) != VTS:
        raise Failure(f"read_kit_libs in {kit_script} no longer names its files as expected")
    libraries = []
    for corner in CORNERS:
        for vt in VTS:
            for pattern in patterns.group(1).split():
                file_name = prefix.group(1) + pattern.replace("%s", vt, 1).replace("%s", corner, 1)
                family = pattern.split("_")[0]
                key = f"{family}_{vt}_{corner}"
                if selected and key not in selected:
                    continue
                libraries.append({
                    "key": key,
                    "family": family,
                    "vt": vt,
                    "corner": corner,
                    "path": os.path.join(kit_dir, "lib", "NLDM", file_name),
                    "name": re.sub(r"\.lib(\.gz)?$", "", file_name),
                    "prefix": prefix.group(1),
                    "pattern": re.sub(r"\.lib(\.gz)?$", ".lib", pattern),
                })
    if len(libraries) != (len(selected) if selected else 45):
        raise Failure(f"{len(libraries)} Liberty files from {kit_script}, expected {len(selected) if selected else 45}")
    for library in libraries:
        if not os.path.isfile(library["path"]):
            raise Failure(f"no file {library['path']}")
    return libraries


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as stream:
        return stream.read().decode("latin-1")


def write_text(path, text):
    with open(path, "wb") as stream:
        stream.write(text.encode("latin-1"))


# LIBERTY
# Strings can run over several lines (statetable tables), so the quote state
# carries from line to line like the comment state.
def brace_change(line, state):
    in_comment, quoted = state
    if not in_comment and not quoted and "/*" not in line and line.count('"') % 2 == 0 and '\\"' not in line:
        if "{" not in line and "}" not in line:
            return 0, state
        bare = QUOTED.sub("", line)
        return bare.count("{") - bare.count("}"), state
    change = 0
    position = 0
    while position < len(line):
        pair = line[position:position + 2]
        character = line[position]
        if in_comment:
            if pair == "*/":
                in_comment = False
                position += 1
        elif quoted:
            if character == "\\":
                position += 1
            elif character == '"':
                quoted = False
        elif pair == "/*":
            in_comment = True
            position += 1
        elif character == '"':
            quoted = True
        elif character == "{":
            change += 1
        elif character == "}":
            change -= 1
        position += 1
    return change, (in_comment, quoted)


def split_liberty(text, path):
    pieces = []
    outside = []
    cell = None
    cell_lines = []
    depth = 0
    state = (False, False)
    for line in text.splitlines(keepends=True):
        if cell is None and depth == 1 and state == (False, False):
            match = CELL_START.match(line)
            if match:
                if outside:
                    pieces.append((None, "".join(outside)))
                    outside = []
                cell = match.group(1)
                cell_lines = []
        change, state = brace_change(line, state)
        depth += change
        if cell is None:
            outside.append(line)
            continue
        cell_lines.append(line)
        if depth == 1:
            pieces.append((cell, "".join(cell_lines)))
            cell = None
    if outside:
        pieces.append((None, "".join(outside)))
    if depth != 0 or cell is not None or state != (False, False):
        raise Failure(f"unbalanced groups in {path}")
    return pieces


def withdrawn_group(cell, text, library):
    if library["vt"] == "SLVT" and (library["family"] == "SEQ" or SEQUENTIAL.search(text)):
        return "slvt_sequential"
    if FRACTIONAL.search(cell.split("_ASAP7")[0]):
        return "fractional_drive"
    return None


def release_library(job):
    library, out_dir = job
    pieces = split_liberty(read_text(library["path"]), library["path"])
    kept = []
    cells = []
    for cell, text in pieces:
        group = None if cell is None else withdrawn_group(cell, text, library)
        if cell is not None:
            cells.append((cell, group))
        if group is None:
            kept.append(text)
    write_text(os.path.join(out_dir, library["name"] + ".lib"), "".join(kept))
    return library, cells


def compare_library(job):
    library, release_dir, listed = job
    release_path = os.path.join(release_dir, "lib", library["name"] + ".lib")
    if not os.path.isfile(release_path):
        return library, {"missing": [release_path]}
    kit = split_liberty(read_text(library["path"]), library["path"])
    release = split_liberty(read_text(release_path), release_path)
    problems = {"still": [], "lost": [], "changed": [], "extra": [], "unlisted": [], "kept": 0, "withdrawn": 0}
    kit_cells = {cell: text for cell, text in kit if cell is not None}
    release_cells = {cell: text for cell, text in release if cell is not None}
    for cell, text in kit_cells.items():
        group = withdrawn_group(cell, text, library)
        if group is not None and listed.get(cell) != group:
            problems["unlisted"].append(f"{cell} ({group})")
        if group is None and cell in listed:
            problems["unlisted"].append(f"{cell} listed as {listed[cell]} but kept by the rules")
        if group is None and cell not in listed:
            problems["kept"] += 1
            if cell not in release_cells:
                problems["lost"].append(cell)
            elif release_cells[cell] != text:
                problems["changed"].append(cell)
        else:
            problems["withdrawn"] += 1
    for cell, text in release_cells.items():
        if cell in listed or withdrawn_group(cell, text, library) is not None:
            problems["still"].append(cell)
        elif cell not in kit_cells:
            problems["extra"].append(cell)
    kit_outside = [text for cell, text in kit if cell is None]
    release_outside = [text for cell, text in release if cell is None]
    if "".join(kit_outside) != "".join(release_outside):
        problems["changed"].append("text outside the cells")
    return library, problems


# EXTRACTION RULES
def layer_factor(metal, low, high):
    if 1 <= metal <= 3:
        return low
    if 4 <= metal <= 7:
        return high
    return 1.0


def rules_entries(text, path):
    metal = None
    kind = None
    in_table = False
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        fields = line.split()
        entry = False
        if fields[:1] == ["Metal"]:
            match = RULES_TABLE.match(line)
            if not match:
                raise Failure(f"{path} line {number}: unknown table '{line.strip()}'")
            metal = int(match.group(1))
            kind = match.group(2)
        elif fields[:1] == ["DIST"]:
            in_table = True
        elif fields[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table:
            if len(fields) != 4:
                raise Failure(f"{path} line {number}: {len(fields)} columns in a {kind} entry")
            entry = True
        yield number, line, fields, metal, kind, entry


def scale_rules(text, path, low, high):
    lines = []
    for number, line, fields, metal, kind, entry in rules_entries(text, path):
        factor = layer_factor(metal, low, high) if entry else 1.0
        if kind != "RESOVER" and factor != 1.0:
            ending = line[len(line.rstrip("\r\n")):]
            indent = line[:len(line) - len(line.lstrip())]
            scaled = [format(float(value) * factor, ".9g") for value in fields[1:3]]
            line = indent + " ".join([fields[0]] + scaled + [fields[3]]) + ending
        lines.append(line)
    return "".join(lines)


def compare_rules(kit_path, release_path, low, high):
    kit = list(rules_entries(read_text(kit_path), kit_path))
    release = list(rules_entries(read_text(release_path), release_path))
    scaled = {metal: 0 for metal in range(1, 8)}
    problems = {"structure": [], "resistance": [], "capacitance": []}
    if len(kit) != len(release):
        problems["structure"].append(f"{len(release)} lines against the kit's {len(kit)}")
        return scaled, problems
    for (number, kit_line, kit_fields, metal, kind, entry), (_, release_line, release_fields, *_) in zip(kit, release):
        if not entry:
            if kit_line.strip() != release_line.strip():
                problems["structure"].append(f"line {number}")
            continue
        kit_values = [float(value) for value in kit_fields]
        release_values = [float(value) for value in release_fields]
        fixed = (0, 1, 2, 3) if kind == "RESOVER" else (0, 3)
        if any(kit_values[column] != release_values[column] for column in fixed):
            problems["resistance"].append(f"line {number} (M{metal} {kind})")
        if kind == "RESOVER":
            continue
        factor = layer_factor(metal, low, high)
        for column in (1, 2):
            expected = kit_values[column] * factor
            if not abs(release_values[column] - expected) <= TOLERANCE * max(abs(expected), 1e-12):
                problems["capacitance"].append(f"line {number} (M{metal} {kind})")
                break
        else:
            if factor != 1.0 and any(kit_values[1:3]):
                scaled[metal] += 1
    return scaled, problems


# ESTIMATED WIRES
# set_wire_rc blends every routing layer, so its capacitance takes the larger
# factor and stays pessimistic.
def rc_factor(key, low, high):
    layer = re.match(r"-layer\s+M(\d+)$", key)
    if layer:
        return layer_factor(int(layer.group(1)), low, high)
    if key in ("-signal", "-clock"):
        return max(low, high)
    return 1.0


def rc_lines(text, path):
    entries = {}
    for line in text.splitlines():
        match = RC_LINE.match(line.strip())
        if match:
            key = " ".join(match.group(2).split())
            options = dict(re.findall(r"(-resistance|-capacitance)\s+(\S+)", match.group(3)))
            entries[key] = options
    if not entries:
        raise Failure(f"no set_layer_rc or set_wire_rc in {path}")
    return entries


def scale_rc(text, path, low, high):
    rc_lines(text, path)
    lines = []
    for line in text.splitlines(keepends=True):
        match = RC_LINE.match(line.strip())
        if match:
            factor = rc_factor(" ".join(match.group(2).split()), low, high)
            if factor != 1.0:
                line = re.sub(r"(-capacitance\s+)(\S+)",
                              lambda value: value.group(1) + format(float(value.group(2)) * factor, ".9g"), line)
        lines.append(line)
    return "".join(lines)


def compare_rc(kit_path, release_path, low, high):
    kit = rc_lines(read_text(kit_path), kit_path)
    release = rc_lines(read_text(release_path), release_path)
    problems = []
    scaled = []
    for key, options in kit.items():
        if key not in release:
            problems.append(f"{key} missing")
            continue
        other = release[key]
        if "-resistance" in options and float(options["-resistance"]) != float(other.get("-resistance", "nan")):
            problems.append(f"{key} resistance changed")
        if "-capacitance" in options:
            expected = float(options["-capacitance"]) * rc_factor(key, low, high)
            value = float(other.get("-capacitance", "nan"))
            if not abs(value - expected) <= TOLERANCE * abs(expected):
                problems.append(f"{key} capacitance {value:.6g}, expected {expected:.6g}")
            elif key.startswith("-layer"):
                scaled.append(key.split()[1])
    for key in release:
        if key not in kit:
            problems.append(f"{key} not in the kit")
    return scaled, problems


# CHECK
def report(results, item, problems, failed_text, passed_text, limit=5):
    if problems:
        shown = ", ".join(problems[:limit]) + (", ..." if len(problems) > limit else "")
        print(f"FAIL release/{item}: {failed_text} ({len(problems)}): {shown}")
    else:
        print(f"PASS release/{item}: {passed_text}")
    results.append(not problems)


def check(arguments, libraries):
    release_dir = arguments.release
    results = []
    listed = {}
    list_problems = []
    list_path = os.path.join(release_dir, "withdrawn.txt")
    if not os.path.isfile(list_path):
        list_problems.append(f"no file {list_path}")
    else:
        with open(list_path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) != 2 or fields[1] not in GROUPS:
                    list_problems.append(f"bad line '{line.strip()}'")
                elif listed.setdefault(fields[0], fields[1]) != fields[1]:
                    list_problems.append(f"{fields[0]} in two groups")

    with ProcessPoolExecutor(arguments.jobs) as pool:
        compared = list(pool.map(compare_library, [(library, release_dir, listed) for library in libraries]))
    totals = {key: [] for key in ("missing", "still", "lost", "changed", "extra", "unlisted")}
    kept = 0
    withdrawn = 0
    for library, problems in compared:
        for key in totals:
            totals[key] += [f"{cell} in {library['name']}" for cell in problems.get(key, [])]
        kept += problems.get("kept", 0)
        withdrawn += problems.get("withdrawn", 0)
    report(results, "liberty_files", totals["missing"], "files missing", f"{len(libraries)} release Liberty files")
    report(results, "withdrawn_list", list_problems + totals["unlisted"], "faults in withdrawn.txt",
           f"{len(listed)} cells listed, each withdrawn by its name or library")
    report(results, "liberty_withdrawn", totals["still"], "withdrawn cells still in the release Liberty",
           f"no withdrawn cell in the release Liberty ({withdrawn} cell views removed)")
    report(results, "liberty_kept", totals["lost"], "kept cells lost", f"{kept} cell views kept")
    report(results, "liberty_unchanged", totals["changed"] + totals["extra"], "changes beside the withdrawn cells",
           "kept cells and library text identical to the kit")

    kit_rules = os.path.join(arguments.kit, "rcx_patterns.rules")
    release_rules = os.path.join(release_dir, "rcx_patterns.rules")
    if not os.path.isfile(release_rules):
        report(results, "rules", [release_rules], "files missing", "")
    else:
        scaled, problems = compare_rules(kit_rules, release_rules, LOW_FACTOR, HIGH_FACTOR)
        report(results, "rules_structure", problems["structure"], "lines changed outside the tables",
               "same tables and spacings as the kit")
        report(results, "rules_resistance", problems["resistance"], "resistance entries changed",
               "every resistance entry unchanged")
        report(results, "rules_capacitance", problems["capacitance"], "capacitance entries off their layer's factor",
               f"every capacitance entry at its layer's factor ({LOW_FACTOR} on M1-M3, {HIGH_FACTOR} on M4-M7)")
        report(results, "rules_scaled", [f"M{metal}" for metal, count in scaled.items() if count == 0],
               "layers without a scaled capacitance entry",
               "entries scaled by layer: " + " ".join(f"M{metal} {count}" for metal, count in scaled.items()))

    kit_rc = os.path.join(arguments.kit, "setRC.tcl")
    release_rc = os.path.join(release_dir, "setRC.tcl")
    if not os.path.isfile(release_rc):
        report(results, "rc", [release_rc], "files missing", "")
    else:
        scaled_layers, problems = compare_rc(kit_rc, release_rc, LOW_FACTOR, HIGH_FACTOR)
        missing = [f"M{metal} not scaled" for metal in range(1, 8) if f"M{metal}" not in scaled_layers]
        report(results, "rc", problems + missing, "faults in setRC.tcl",
               f"{' '.join(scaled_layers)} and the wire estimates scaled, resistance and vias unchanged")

    failed = results.count(False)
    verdict = "FAIL" if failed else "PASS"
    print(f"RELEASE CHECK {verdict}: {len(results)} items, {failed} failed")
    return failed == 0


# BUILD
def counts_table(withdrawn, overlap, outside_seq):
    lines = [f"{'group':<18}" + "".join(f"{vt:>6}" for vt in VTS) + f"{'total':>7}"]
    for group in GROUPS + ("total",):
        row = []
        for vt in VTS:
            row.append(sum(1 for cell_group, cell_vt in withdrawn.values()
                           if cell_vt == vt and group in (cell_group, "total")))
        lines.append(f"{group:<18}" + "".join(f"{count:>6}" for count in row) + f"{sum(row):>7}")
    lines.append(f"SLVT sequential cells that also have a fractional drive: {overlap}")
    lines.append(f"SLVT sequential cells outside the SEQ libraries: {outside_seq}")
    return "\n".join(lines) + "\n"


def build(arguments, libraries):
    out_dir = arguments.out
    lib_dir = os.path.join(out_dir, "lib")
    os.makedirs(lib_dir, exist_ok=True)
    stamp = os.path.join(out_dir, "release.tcl")
    if os.path.exists(stamp):
        os.remove(stamp)

    with ProcessPoolExecutor(arguments.jobs) as pool:
        released = list(pool.map(release_library, [(library, lib_dir) for library in libraries]))
    withdrawn = {}
    overlap = set()
    outside_seq = set()
    for library, cells in released:
        for cell, group in cells:
            if group is None:
                continue
            if withdrawn.setdefault(cell, (group, library["vt"])) != (group, library["vt"]):
                raise Failure(f"{cell} withdrawn as {group} in {library['name']} but not alike elsewhere")
            if group == "slvt_sequential" and FRACTIONAL.search(cell.split("_ASAP7")[0]):
                overlap.add(cell)
            if group == "slvt_sequential" and library["family"] != "SEQ":
                outside_seq.add(cell)
    with open(os.path.join(out_dir, "withdrawn.txt"), "w") as stream:
        for cell, (group, vt) in sorted(withdrawn.items(), key=lambda item: (item[1], item[0])):
            stream.write(f"{cell} {group}\n")
    counts = counts_table(withdrawn, len(overlap), len(outside_seq))
    with open(os.path.join(out_dir, "withdrawn_counts.txt"), "w") as stream:
        stream.write(counts)
    sys.stdout.write(counts)

    kit_rules = os.path.join(arguments.kit, "rcx_patterns.rules")
    write_text(os.path.join(out_dir, "rcx_patterns.rules"),
               scale_rules(read_text(kit_rules), kit_rules, LOW_FACTOR, HIGH_FACTOR))
    kit_rc = os.path.join(arguments.kit, "setRC.tcl")
    write_text(os.path.join(out_dir, "setRC.tcl"), scale_rc(read_text(kit_rc), kit_rc, LOW_FACTOR, HIGH_FACTOR))

    arguments.release = out_dir
    if not check(arguments, libraries):
        return False

    patterns = []
    for library in libraries:
        if library["pattern"] not in patterns:
            patterns.append(library["pattern"])
    with open(stamp, "w") as stream:
        stream.write(RELEASE_TCL.format(generator=os.path.relpath(__file__), prefix=libraries[0]["prefix"],
                                        patterns=" ".join(patterns)))
    return True


RELEASE_TCL = """\
# Generated by {generator}. Withdrawn cells are not in these Liberty files.
set release_dir [file normalize [file dirname [info script]]]

proc read_release_libs {{slow_extra fast_extra {{corners {{slow fast}}}}}} {{
  global release_dir
  define_corners {{*}}$corners
  foreach {{corner kit_corner extra}} [list slow SS $slow_extra fast FF $fast_extra] {{
    if {{$corner ni $corners}} {{
      continue
    }}
    foreach vt {{LVT RVT SLVT}} {{
      foreach group {{{patterns}}} {{
        read_liberty -corner $corner $release_dir/lib/{prefix}[format $group $vt $kit_corner]
      }}
    }}
    foreach lib $extra {{
      read_liberty -corner $corner $lib
    }}
  }}
}}
"""


# MEASUREMENT
def measurement_rules(arguments):
    low = LOW_FACTOR if arguments.scale in ("both", "m1_m3") else 1.0
    high = HIGH_FACTOR if arguments.scale in ("both", "m4_m7") else 1.0
    kit_rules = os.path.join(arguments.kit, "rcx_patterns.rules")
    write_text(arguments.out, scale_rules(read_text(kit_rules), kit_rules, low, high))
    return True


def spef_total(path):
    unit = None
    total = 0.0
    nets = 0
    with open(path, "rb") as stream:
        for line in stream:
            if line.startswith(b"*D_NET"):
                total += float(line.split()[2])
                nets += 1
            elif line.startswith(b"*C_UNIT"):
                value, name = line.split()[1:3]
                unit = float(value) * {b"FF": 1.0, b"PF": 1e3, b"NF": 1e6}[name.upper()]
    if unit is None or nets == 0:
        raise Failure(f"no *C_UNIT or no *D_NET in {path}")
    return total * unit, nets


def capacitance(arguments):
    totals = {}
    for name in ("kit", "release", "m1_m3", "m4_m7"):
        totals[name], nets = spef_total(os.path.join(arguments.caps, name + ".spef"))
    kit = totals["kit"]
    low_kit = (totals["m1_m3"] - kit) / (LOW_FACTOR - 1.0)
    high_kit = (totals["m4_m7"] - kit) / (HIGH_FACTOR - 1.0)
    low_release = low_kit + totals["release"] - totals["m4_m7"]
    high_release = high_kit + totals["release"] - totals["m1_m3"]
    other_kit = kit - low_kit - high_kit
    other_release = totals["release"] - low_release - high_release
    print(f"net capacitance of {nets} nets (pF), from {arguments.caps}")
    print(f"{'group':<8}{'kit':>10}{'release':>10}{'ratio':>9}")
    for name, before, after in (("M1-M3", low_kit, low_release), ("M4-M7", high_kit, high_release),
                                ("total", kit, totals["release"])):
        print(f"{name:<8}{before / 1e3:10.3f}{after / 1e3:10.3f}{after / before:9.4f}")
    print(f"{'other':<8}{other_kit / 1e3:10.3f}{other_release / 1e3:10.3f}")
    residual = totals["release"] - (totals["m1_m3"] + totals["m4_m7"] - kit)
    print(f"release less the kit and the two single-group changes: {residual:+.3f} fF")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--kit-script", default="flow/kit.tcl")
    parser.add_argument("--jobs", type=int, default=4)
    commands = parser.add_subparsers(dest="command", required=True)
    build_command = commands.add_parser("build")
    build_command.add_argument("--out", required=True)
    check_command = commands.add_parser("check")
    check_command.add_argument("--release", required=True)
    for command in (build_command, check_command):
        command.add_argument("--libraries", nargs="+", help="keys such as SEQ_SLVT_SS, to take only those")
    rules = commands.add_parser("rules")
    rules.add_argument("--scale", choices=("both", "m1_m3", "m4_m7"), default="both")
    rules.add_argument("--out", required=True)
    commands.add_parser("caps").add_argument("--caps", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "rules":
            passed = measurement_rules(arguments)
        elif arguments.command == "caps":
            passed = capacitance(arguments)
        else:
            libraries = kit_libraries(arguments.kit, arguments.kit_script, arguments.libraries)
            passed = (build if arguments.command == "build" else check)(arguments, libraries)
    except Exception as error:
        print(f"FAIL release/{arguments.command}: {type(error).__name__}: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
