import argparse
import re
import sys

MACRO_MASTERS = ("fakeram_256x64", "fakeram7_256x34", "fakeram7_64x256")


class CompareError(Exception):
    pass


def macro_places(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CompareError("cannot read %s: %s" % (path, error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    if units is None or start is None or "END COMPONENTS" not in text[start.end():]:
        raise CompareError("%s has no UNITS or no whole COMPONENTS section" % path)
    dbu = float(units.group(1))
    body = text[start.end():text.index("END COMPONENTS", start.end())]
    places = {}
    statements = [s.strip() for s in body.split(";") if s.strip()]
    if len(statements) != int(start.group(1)):
        raise CompareError("%s declares %s components and holds %d" % (path, start.group(1), len(statements)))
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise CompareError("%s: unreadable component: %s" % (path, statement[:80]))
        if words[2] not in MACRO_MASTERS:
            continue
        place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if place is None:
            raise CompareError("%s: macro %s is not placed" % (path, words[1]))
        places[words[1]] = (words[2], int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4))
    if not places:
        raise CompareError("%s holds no macro" % path)
    return places


def main():
    parser = argparse.ArgumentParser(description="Lists the macros whose place or orientation differs from a reference layout.")
    parser.add_argument("def_file", metavar="DEF", help="layout under check")
    parser.add_argument("--reference", required=True, help="layout whose macro places are kept")
    args = parser.parse_args()
    try:
        reference = macro_places(args.reference)
        layout = macro_places(args.def_file)
    except CompareError as error:
        print("macros: FAIL %s" % error)
        return 2

    differences = []
    for name in sorted(set(reference) | set(layout)):
        if name not in layout:
            differences.append("%s is missing" % name)
        elif name not in reference:
            differences.append("%s is not in the reference" % name)
        elif reference[name] != layout[name]:
            master, x, y, orient = reference[name]
            _, new_x, new_y, new_orient = layout[name]
            differences.append("%s moved from (%.3f, %.3f) %s to (%.3f, %.3f) %s"
                               % (name, x, y, orient, new_x, new_y, new_orient))
    for difference in differences:
        print("    %s" % difference)
    if differences:
        print("macros: FAIL %d of %d macros differ from %s" % (len(differences), len(reference), args.reference))
        return 1
    print("macros: PASS %d macros at the places and orientations of %s" % (len(reference), args.reference))
    return 0


if __name__ == "__main__":
    sys.exit(main())
