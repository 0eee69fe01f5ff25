#!/usr/bin/env python3
# =============================================================================
# word_formats.py  Word table of the specification as CSV
# =============================================================================
"""Usage: word_formats.py OUT_CSV [--spec SPECIFICATION]

Reads the list-table of the section titled Words and writes one CSV row a
word. A signed word W=(wl,iwl,fwl) has wl = 1 + iwl + fwl and an unsigned
word U=(wl,iwl,fwl) has wl = iwl + fwl (specification, section 2.1). A
packed word gives only its length, and every bit field [hi:lo] of its rule
lies inside it with no overlap. The script writes nothing and fails on a
missing section, table or column, a row that it cannot read, a format that
breaks these rules, or an empty table.
"""
import argparse
import csv
import os
import re
import sys

COLUMNS = ["word", "format", "wl", "iwl", "fwl", "rounding", "saturation", "rule"]
ROUNDING = {"exact", "floor", "round half up", "round half down"}
SATURATION = ("none", "symmetric", "clamp", "saturated", "modulo")
NOT_APPLICABLE = "n/a"


def fail(message):
    print(f"word_formats: FAIL {message}")
    sys.exit(1)


# A numbered title of the top level: "N Title" over a line of "=" at least as long
def is_title(line, under):
    return bool(re.fullmatch(r"\d+ \S.*", line.strip())) and bool(re.fullmatch(r"=+", under.strip())) \
        and len(under.strip()) >= len(line.strip())


# Section: the lines under the numbered title "Words", to the next title of its level
def words_section(lines):
    for index in range(len(lines) - 1):
        if re.fullmatch(r"\d+ Words", lines[index].strip()) and is_title(lines[index], lines[index + 1]):
            body = []
            for line, under in zip(lines[index + 2:], lines[index + 3:] + [""]):
                if is_title(line, under):
                    break
                body.append(line)
            return index + 3, body
    fail("no section titled Words")


# Table: header row and data rows of the first list-table, each a list of
# cells; first is the file's line number of the section's first line
def list_table(first, body):
    try:
        start = next(i for i, line in enumerate(body) if line.strip() == ".. list-table::")
    except StopIteration:
        fail("no list-table in the section Words")
    rows = []
    cell = None
    header_rows = None
    for number, line in enumerate(body[start + 1:], start + 1):
        text = line.rstrip()
        if not text:
            continue
        if not text.startswith(" "):
            break
        option = re.fullmatch(r"\s+:([\w-]+):\s*(.*)", text)
        if option and not rows:
            if option.group(1) == "header-rows":
                header_rows = option.group(2)
            continue
        row_start = re.fullmatch(r"(\s+)\* - (.*)", text)
        cell_start = re.fullmatch(r"(\s+)- (.*)", text)
        if row_start:
            rows.append([row_start.group(2)])
            cell = (len(row_start.group(1)) + 2, rows[-1])
        elif cell_start and rows and len(cell_start.group(1)) == cell[0]:
            rows[-1].append(cell_start.group(2))
        elif rows and len(text) - len(text.lstrip()) > cell[0]:
            rows[-1][-1] += " " + text.strip()
        else:
            fail(f"unparsed line {first + number}: {text.strip()}")
    if header_rows != "1":
        fail("the word table wants :header-rows: 1")
    if not rows:
        fail("the word table is empty")
    return rows[0], rows[1:]


def plain(text):
    return re.sub(r"``(.*?)``", r"\1", " ".join(text.split()))


def number(text, what, word):
    if not re.fullmatch(r"\d+", text):
        fail(f"{word}: {what} '{text}' is not a number")
    return int(text)


# One data row: checked and returned as plain text by column
def check_row(cells, header):
    word = plain(cells[0])
    if len(cells) != len(header):
        fail(f"{word}: {len(cells)} cells, {len(header)} wanted")
    row = dict(zip(header, (plain(cell) for cell in cells)))
    for column in COLUMNS:
        if not row[column]:
            fail(f"{word}: empty {column}")
    if row["rule"] == NOT_APPLICABLE:
        fail(f"{word}: no rule")

    if row["format"] == "packed":
        length = number(row["wl"], "wl", word)
        for column in ("iwl", "fwl", "rounding", "saturation"):
            if row[column] != NOT_APPLICABLE:
                fail(f"{word}: a packed word has {column} {NOT_APPLICABLE}, not '{row[column]}'")
        fields = [(int(hi), int(lo)) for hi, lo in re.findall(r"\[(\d+):(\d+)\]", row["rule"])]
        if not fields:
            fail(f"{word}: a packed word lists no bit field [hi:lo] in its rule")
        used = set()
        for hi, lo in fields:
            if hi < lo or hi >= length:
                fail(f"{word}: field [{hi}:{lo}] lies outside {length} bits")
            bits = set(range(lo, hi + 1))
            if used & bits:
                fail(f"{word}: field [{hi}:{lo}] overlaps another")
            used |= bits
        return row

    found = re.fullmatch(r"([WU])=\((\d+),(\d+),(\d+)\)", row["format"])
    if not found:
        fail(f"{word}: unparsed format '{row['format']}'")
    kind = found.group(1)
    wl, iwl, fwl = (int(value) for value in found.groups()[1:])
    for column, value in (("wl", wl), ("iwl", iwl), ("fwl", fwl)):
        if number(row[column], column, word) != value:
            fail(f"{word}: {column} {row[column]} differs from the format {row['format']}")
    sign = 1 if kind == "W" else 0
    if wl != sign + iwl + fwl:
        rule = "1 + iwl + fwl" if sign else "iwl + fwl"
        fail(f"{word}: {row['format']} breaks wl = {rule}")
    if row["rounding"] not in ROUNDING:
        fail(f"{word}: rounding '{row['rounding']}' is none of {', '.join(sorted(ROUNDING))}")
    if not row["saturation"].startswith(SATURATION):
        fail(f"{word}: saturation '{row['saturation']}' starts with none of {', '.join(SATURATION)}")
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("out", help="CSV file to write")
    parser.add_argument("--spec", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "specification.rst"))
    args = parser.parse_args()

    if not os.path.isfile(args.spec):
        fail(f"no specification {args.spec}")
    with open(args.spec, encoding="utf-8") as handle:
        lines = handle.read().split("\n")

    header, body = list_table(*words_section(lines))
    header = [plain(cell) for cell in header]
    for column in COLUMNS:
        if column not in header:
            fail(f"missing column {column}")
    if len(header) != len(COLUMNS):
        fail(f"columns {', '.join(header)}; wanted {', '.join(COLUMNS)}")
    if not body:
        fail("the word table has no word")

    rows = [check_row(cells, header) for cells in body]
    words = [row["word"] for row in rows]
    repeated = sorted({word for word in words if words.count(word) > 1})
    if repeated:
        fail(f"words listed twice: {', '.join(repeated)}")

    with open(args.out, "w", newline="", encoding="utf-8") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"word_formats: PASS {len(rows)} words written to {args.out}")


if __name__ == "__main__":
    main()
