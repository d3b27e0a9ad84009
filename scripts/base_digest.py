#!/usr/bin/env python3
"""Digest of every placed instance of a layout's DEF, written for a released base or checked against it."""
import argparse
import hashlib
import os
import re
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SOURCES = {"NETLIST", "DIST", "USER", "TIMING"}
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INTEGER = re.compile(r"-?[0-9]+$")

# Sections that the digest does not read, skipped line by line up to their END
SKIPPED_SECTIONS = {
    "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES", "BLOCKAGES",
    "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
}
IGNORED_STATEMENTS = {
    "VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "ROW", "TRACKS", "GCELLGRID",
}

FIELDS = ("design", "units", "die_area", "instances", "fill", "taps", "spares", "macros", "digest")
NONZERO = ("instances", "fill", "taps", "spares")
HEADER = "# Generated file, written by scripts/base_digest.py from "


class DefError(Exception):
    pass


def parse_component(tokens, line):
    """(name, master, x, y, orientation) of one statement of COMPONENTS, without its ';'."""
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError(f"line {line}: a component must begin '- NAME MASTER': {' '.join(tokens)}")
    name, master = tokens[1], tokens[2]
    place = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DefError(f"line {line}: {name}: expected '+ OPTION' at '{' '.join(tokens[index:])}'")
        option = tokens[index + 1]
        if option == "SOURCE":
            if index + 2 >= len(tokens) or tokens[index + 2] not in SOURCES:
                raise DefError(f"line {line}: {name}: SOURCE without a known source")
            index += 3
        elif option in ("PLACED", "FIXED", "COVER"):
            point = tokens[index + 2:index + 7]
            if (len(point) != 5 or point[0] != "(" or point[3] != ")"
                    or not INTEGER.match(point[1]) or not INTEGER.match(point[2])
                    or point[4] not in ORIENTATIONS):
                raise DefError(f"line {line}: {name}: {option} must be followed by '( X Y ) ORIENTATION'")
            if place is not None:
                raise DefError(f"line {line}: {name} is placed twice")
            place = (int(point[1]), int(point[2]), point[4])
            index += 7
        else:
            # Unplaced cells, halos, regions and the rest would change what a place means.
            raise DefError(f"line {line}: {name}: option {option} is not read by the digest")
    if place is None:
        raise DefError(f"line {line}: {name} has no place")
    return (name, master) + place


def read_def(path):
    """Design, units, die area and the components of a DEF."""
    header = {}
    components = []
    expected = None
    state = "top"
    skipped = None
    statement = []
    statement_line = 0
    finished = False
    sections = 0

    with open(path, encoding="utf-8", errors="strict") as handle:
        for line_number, line in enumerate(handle, 1):
            if state == "skip":
                if line.split() == ["END", skipped]:
                    state = "top"
                continue
            if finished:
                if line.strip():
                    raise DefError(f"line {line_number}: text after END DESIGN")
                continue

            for token in line.split():
                if token.startswith("#"):
                    break
                if not statement:
                    statement_line = line_number

                # END of the components or of the design carries no ';'
                if statement == ["END"]:
                    if state == "components" and token == "COMPONENTS":
                        if len(components) != expected:
                            raise DefError(
                                f"line {line_number}: COMPONENTS gives {expected} but holds {len(components)}")
                        state = "top"
                    elif state == "top" and token == "DESIGN":
                        finished = True
                    else:
                        raise DefError(f"line {line_number}: unexpected END {token}")
                    statement = []
                    continue
                if token == "END" and not statement:
                    statement = ["END"]
                    continue

                if state == "components":
                    if not statement and token != "-":
                        raise DefError(f"line {line_number}: unexpected '{token}' between components")
                    if token == "-" and statement:
                        raise DefError(f"line {statement_line}: component without its closing ';'")
                    if token != ";":
                        statement.append(token)
                        continue
                    components.append(parse_component(statement, statement_line))
                    statement = []
                    continue

                if not statement and token == "PROPERTYDEFINITIONS":
                    state, skipped = "skip", token
                    break
                if token != ";":
                    statement.append(token)
                    continue
                keyword = statement[0]
                if keyword == "COMPONENTS":
                    if len(statement) != 2 or not INTEGER.match(statement[1]):
                        raise DefError(f"line {statement_line}: COMPONENTS must give its count")
                    sections += 1
                    if sections > 1:
                        raise DefError(f"line {statement_line}: a second COMPONENTS section")
                    expected = int(statement[1])
                    state = "components"
                elif keyword in SKIPPED_SECTIONS:
                    if len(statement) != 2 or not INTEGER.match(statement[1]):
                        raise DefError(f"line {statement_line}: {keyword} must give its count")
                    state, skipped = "skip", keyword
                    statement = []
                    break
                elif keyword == "DESIGN":
                    if len(statement) != 2:
                        raise DefError(f"line {statement_line}: DESIGN must give one name")
                    set_once(header, "design", statement[1], statement_line)
                elif keyword == "UNITS":
                    if statement[1:3] != ["DISTANCE", "MICRONS"] or len(statement) != 4 \
                            or not INTEGER.match(statement[3]):
                        raise DefError(f"line {statement_line}: UNITS must read UNITS DISTANCE MICRONS N")
                    set_once(header, "units", statement[3], statement_line)
                elif keyword == "DIEAREA":
                    points = statement[1:]
                    if len(points) < 8 or len(points) % 4 != 0 or any(
                            points[i] != "(" or points[i + 3] != ")"
                            or not INTEGER.match(points[i + 1]) or not INTEGER.match(points[i + 2])
                            for i in range(0, len(points), 4)):
                        raise DefError(f"line {statement_line}: DIEAREA must be a list of '( X Y )'")
                    set_once(header, "die_area", " ".join(points), statement_line)
                elif keyword not in IGNORED_STATEMENTS:
                    raise DefError(f"line {statement_line}: statement {keyword} is not read by the digest")
                statement = []

    # Missing sections and a cut file
    if state == "skip":
        raise DefError(f"the file ends inside {skipped}")
    if state == "components":
        raise DefError("the file ends inside COMPONENTS")
    if not finished:
        raise DefError("the file has no END DESIGN")
    if sections == 0:
        raise DefError("the file has no COMPONENTS section")
    for field, statement_name in (("design", "DESIGN"), ("units", "UNITS"), ("die_area", "DIEAREA")):
        if field not in header:
            raise DefError(f"the file has no {statement_name} statement")
    return header, components


def set_once(header, field, value, line):
    if field in header:
        raise DefError(f"line {line}: a second {field.replace('_', ' ')}")
    header[field] = value


def summarize(path):
    """The fields of the digest file, computed from a DEF."""
    header, components = read_def(path)
    components.sort()
    names = set()
    hasher = hashlib.sha256()
    for name, master, x, y, orientation in components:
        if name in names:
            raise DefError(f"{name} is in COMPONENTS twice")
        names.add(name)
        hasher.update(f"{name} {master} {x} {y} {orientation}\n".encode())
    fields = dict(header)
    fields["instances"] = len(components)
    fields["fill"] = sum(1 for c in components if c[1].startswith(("FILLER", "DECAP")))
    fields["taps"] = sum(1 for c in components if c[1].startswith("TAPCELL"))
    fields["spares"] = sum(1 for c in components if c[0].startswith("spare_g"))
    fields["macros"] = sum(1 for c in components if not KIT_CELL.search(c[1]))
    fields["digest"] = hasher.hexdigest()
    return {field: str(fields[field]) for field in FIELDS}


def zero_counts(fields):
    return [field for field in NONZERO if fields[field] == "0"]


def read_digest_file(path):
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith(HEADER):
        raise DefError(f"{path} does not begin with the line that this script writes")
    fields = {}
    for number, line in enumerate(lines[1:], 2):
        field, _, value = line.partition(" ")
        if field not in FIELDS or not value or field in fields:
            raise DefError(f"{path} line {number}: cannot read '{line}'")
        fields[field] = value
    missing = [field for field in FIELDS if field not in fields]
    if missing:
        raise DefError(f"{path} lacks {', '.join(missing)}")
    return lines[0], fields


def write(arguments):
    fields = summarize(arguments.def_file)
    zeros = zero_counts(fields)
    if zeros:
        raise DefError(f"{arguments.def_file} has no {', '.join(zeros)}, so it is no final layout")
    with open(arguments.def_file, "rb") as handle:
        file_sum = hashlib.sha256(handle.read()).hexdigest()[:16]
    source = f"{arguments.def_file} (sha256 {file_sum})"
    if arguments.target:
        source += f" through make {arguments.target}"
    temporary = arguments.digest_file + ".new"
    with open(temporary, "w", encoding="utf-8") as handle:
        handle.write(HEADER + source + "\n")
        for field in FIELDS:
            handle.write(f"{field} {fields[field]}\n")
    os.replace(temporary, arguments.digest_file)
    print(f"base digest, {arguments.level}: {fields['instances']} instances ({fields['fill']} fill, "
          f"{fields['taps']} taps, {fields['spares']} spares, {fields['macros']} macros), "
          f"{fields['digest'][:16]}, written to {arguments.digest_file}")


def check(arguments):
    source, released = read_digest_file(arguments.digest_file)
    print(f"released: {source[len(HEADER):]}")
    zeros = zero_counts(released)
    if zeros:
        raise DefError(f"{arguments.digest_file} gives no {', '.join(zeros)}")
    fields = summarize(arguments.def_file)

    differ = []
    for field in FIELDS:
        label = field.replace("_", " ")
        if fields[field] == released[field]:
            print(f"pass {label}: {fields[field]}")
        else:
            print(f"FAIL {label}: {fields[field]} in {arguments.def_file}, {released[field]} released")
            differ.append(label)
    if differ:
        print(f"base digest, {arguments.level}: FAIL, {arguments.def_file} differs from "
              f"{arguments.digest_file} in {', '.join(differ)}")
        return 1
    print(f"base digest, {arguments.level}: pass")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("write", "check"))
    parser.add_argument("--level", required=True, help="tile or top, for the verdict line")
    parser.add_argument("--target", help="make target named in the written file")
    parser.add_argument("def_file")
    parser.add_argument("digest_file")
    arguments = parser.parse_args()
    try:
        for path in (arguments.def_file,) + ((arguments.digest_file,) if arguments.mode == "check" else ()):
            if not os.path.isfile(path):
                raise DefError(f"{path} does not exist")
        status = write(arguments) if arguments.mode == "write" else check(arguments)
    except (DefError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL base digest: {error}")
        print(f"base digest, {arguments.level}: FAIL")
        status = 2
    sys.exit(status or 0)


if __name__ == "__main__":
    main()
