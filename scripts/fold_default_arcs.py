#!/usr/bin/env python3
# Fold a corner library's extra default arcs

import argparse
import gzip
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
# Senses whose input edges a default arc of each sense covers
COVERS = {
    "non_unate": {"positive_unate", "negative_unate", "non_unate"},
    "positive_unate": {"positive_unate"},
    "negative_unate": {"negative_unate"},
}


class FoldError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        return library.read()


def closing_brace(text, opening):
    depth = 0
    position = opening
    while position < len(text):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return position
        elif text.startswith("/*", position):
            position = text.index("*/", position) + 1
        elif character == '"':
            position = text.index('"', position + 1)
        position += 1
    raise FoldError(f"unbalanced braces from offset {opening}")


def groups(text, start, end, kind):
    """(name, header start, body start, body end) of each group of one kind directly inside start..end."""
    found = []
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        body_end = closing_brace(text, match.end() - 1)
        found.append((match.group(1).strip(), match.start(), match.end(), body_end))
        position = body_end + 1


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return match.group(1).strip() if match else ""


def own_text(text, start, end):
    """The text of a group without its nested groups, so that attributes of inner groups are not read."""
    parts = []
    depth = 0
    for index in range(start, end):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            parts.append(character)
    return "".join(parts)


def parse_table(text, start, end, name):
    tables = groups(text, start, end, name)
    if len(tables) != 1:
        raise FoldError(f"{len(tables)} {name} tables where one is expected")
    template, _, body_start, body_end = tables[0]
    body = text[body_start:body_end]
    indices = tuple(attribute_list(body, "index_1")), tuple(attribute_list(body, "index_2"))
    values_match = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not values_match:
        raise FoldError(f"{name} has no values")
    rows = [[float(number) for number in row.split(",")] for row in re.findall(r'"([^"]*)"', values_match.group(1))]
    return {
        "template": template,
        "indices": indices,
        "rows": rows,
        "values_span": (body_start + values_match.start(1), body_start + values_match.end(1)),
    }


def attribute_list(body, name):
    match = re.search(r"\b" + name + r'\s*\(\s*"([^"]*)"\s*\)\s*;', body)
    return [float(number) for number in match.group(1).split(",")] if match else []


def timing_arcs(text, start, end):
    arcs = []
    for pin_name, _, pin_body, pin_end in groups(text, start, end, "pin"):
        for _, header, body_start, body_end in groups(text, pin_body, pin_end, "timing"):
            own = own_text(text, body_start, body_end)
            arc = {
                "pin": pin_name,
                "related": attribute(own, "related_pin"),
                "type": attribute(own, "timing_type") or "combinational",
                "sense": attribute(own, "timing_sense"),
                "when": attribute(own, "when"),
                "span": (header, body_end + 1),
                "body": (body_start, body_end),
            }
            arcs.append(arc)
    return arcs


def signature(arc):
    return (arc["related"], arc["pin"], arc["type"], arc["sense"], arc["when"])


def cells(text):
    library = re.search(r"\blibrary\s*\([^)]*\)\s*\{", text)
    if not library:
        raise FoldError("no library group")
    library_end = closing_brace(text, library.end() - 1)
    return groups(text, library.end(), library_end, "cell")


def format_rows(rows, layout):
    """Values written in the layout of the original block, one quoted row a line."""
    indent = re.search(r"\n([ \t]*)\"", layout)
    indent = indent.group(1) if indent else "  "
    lines = ['"' + ", ".join(f"{value:.6g}" for value in row) + '"' for row in rows]
    return " \\\n" + indent + (", \\\n" + indent).join(lines) + " \\\n" + indent[:-2]


def fold(corner_text, linked_text, report):
    linked_arcs = {}
    for name, _, body_start, body_end in cells(linked_text):
        linked_arcs[name] = {signature(arc) for arc in timing_arcs(linked_text, body_start, body_end)}

    edits = []
    folded_cells = []
    for name, _, body_start, body_end in cells(corner_text):
        if name not in linked_arcs:
            continue
        arcs = timing_arcs(corner_text, body_start, body_end)
        extra = [arc for arc in arcs if signature(arc) not in linked_arcs[name]]
        if not extra:
            continue
        for arc in extra:
            if arc["when"]:
                raise FoldError(f"{name} {arc['related']} to {arc['pin']}: the conditional arc when {arc['when']} "
                                "is missing from the linked cell and can't be folded")
            if arc["type"] != "combinational" or arc["sense"] not in COVERS:
                raise FoldError(f"{name} {arc['related']} to {arc['pin']}: a {arc['type']} {arc['sense']} default "
                                "arc can't be folded")
            targets = [other for other in arcs if other is not arc and other["when"]
                       and other["related"] == arc["related"] and other["pin"] == arc["pin"]
                       and other["type"] == arc["type"] and other["sense"] in COVERS[arc["sense"]]]
            if not targets:
                raise FoldError(f"{name} {arc['related']} to {arc['pin']}: no conditional arc takes the default arc")
            default_tables = {table: parse_table(corner_text, *arc["body"], table) for table in TABLES}
            for target in targets:
                for table in TABLES:
                    mine = parse_table(corner_text, *target["body"], table)
                    theirs = default_tables[table]
                    if (mine["template"], mine["indices"]) != (theirs["template"], theirs["indices"]):
                        raise FoldError(f"{name} {arc['related']} to {arc['pin']}: {table} tables differ in their "
                                        "indices, so they can't be folded point by point")
                    rows = [[min(first, second) for first, second in zip(row, other)]
                            for row, other in zip(mine["rows"], theirs["rows"])]
                    start, end = mine["values_span"]
                    edits.append((start, end, format_rows(rows, corner_text[start:end])))
            # Remove the default arc with the blank space before it
            start, end = arc["span"]
            while start > 0 and corner_text[start - 1] in " \t":
                start -= 1
            if start > 0 and corner_text[start - 1] == "\n":
                start -= 1
            edits.append((start, end, ""))
            report(f"fold-arcs: {name} {arc['related']} to {arc['pin']}: {arc['sense']} default arc folded "
                   f"into {len(targets)} conditional arcs")
        folded_cells.append(name)

    edits.sort()
    for (first_start, first_end, _), (second_start, _, _) in zip(edits, edits[1:]):
        if second_start < first_end:
            raise FoldError("overlapping edits")
    pieces = []
    position = 0
    for start, end, replacement in edits:
        pieces.append(corner_text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(corner_text[position:])
    return "".join(pieces), folded_cells, linked_arcs


def main():
    parser = argparse.ArgumentParser(
        description="Fold the default arcs that a corner library has and the linked library lacks into its conditional arcs.")
    parser.add_argument("corner", help="Liberty file of the corner, .lib or .lib.gz")
    parser.add_argument("linked", help="Liberty file whose cells the router links, the first corner's")
    parser.add_argument("output", help="copy to write, outside the repository")
    arguments = parser.parse_args()

    try:
        corner_text = read_text(arguments.corner)
        linked_text = read_text(arguments.linked)
        folded, folded_cells, linked_arcs = fold(corner_text, linked_text, print)

        # Check the copy: every arc of a folded cell must now have its twin in the linked cell
        for name, _, body_start, body_end in cells(folded):
            left = {signature(arc) for arc in timing_arcs(folded, body_start, body_end)}
            if name in linked_arcs and left - linked_arcs[name]:
                raise FoldError(f"{name} still has arcs that the linked cell lacks: {sorted(left - linked_arcs[name])}")
    except (OSError, FoldError) as error:
        print(f"fold-arcs: FAIL: {error}")
        return 1

    header = (f"/* Generated by scripts/fold_default_arcs.py from {arguments.corner}, linked to {arguments.linked}. "
              f"Default arcs of {len(folded_cells)} cells are folded into their conditional arcs. */\n")
    with open(arguments.output, "w") as output:
        output.write(header + folded)
    print(f"fold-arcs: {len(folded_cells)} cells folded ({' '.join(folded_cells) or 'none'}), wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
