#!/usr/bin/env python3
"""Planted bugs in copies of the design"""

import argparse
import csv
import difflib
import json
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TABLE = ROOT / "flow" / "mutation" / "table.csv"
WORK = ROOT / "build" / "mutation"
LPF = "constraints/prach.lpf"
GENERATED = "rtl/generated/prach_tables_pkg.sv"
IODB = os.environ.get("IODB", "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
FIELDS = ["id", "operator", "file", "anchor", "target", "planted", "check", "status", "note"]

CONSTRAINT_CHECK = f"python3 flow/mutation/check_constraints.py {LPF}"
UNIT_CASES = ["unit_basic", "unit_control", "unit_delays", "unit_fullscale"]

# Reset benches and table readers
RESET_UNITS = ("sched", "host")
TABLE_UNITS = ("extract", "fft", "corr")

# Areas drawn by name: the file and check of each part, the operators and the lines that qualify
FIFO_CHECK = "make -C tb/host async_fifo_tb"
AREAS = {
    "crossing": ({"rtl/common/async_fifo.sv": FIFO_CHECK, "rtl/common/bit_sync.sv": "make -C tb/host bit_sync_tb"},
                 ("MUT-01", "MUT-02", "MUT-03", "MUT-05", "MUT-06"), r"gray|sync|chain|STAGES"),
    "reset": ({"rtl/common/reset_sync.sv": FIFO_CHECK, "rtl/sched/occasion_sched.sv": "make -C tb/sched"},
              ("MUT-01", "MUT-02", "MUT-04", "MUT-05"), r"rst|reset|ready|STAGES"),
    "latency": ({"rtl/fft/fft128_sdf.sv": "make -C tb/fft fft128_sdf_tb",
                 "rtl/fft/fft_delay.sv": "make -C tb/fft fft128_sdf_tb"},
                ("MUT-02", "MUT-05"), r"\bLAT_|\bAT_|DELAY|LENGTH|valid"),
    "constraint": ({LPF: CONSTRAINT_CHECK}, ("MUT-08", "MUT-10", "MUT-11"), r"^(IOBUF|FREQUENCY)"),
}

LINT_FLAGS = ["--lint-only", "--timing", "-Wno-fatal", "-Wno-MULTITOP", "-Wno-PINCONNECTEMPTY",
              "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC", "-Wno-INITIALDLY", "-Wno-SYNCASYNCNET"]

STARTED = time.monotonic()
PRINT_LOCK = threading.Lock()


def say(text):
    with PRINT_LOCK:
        print(f"[{time.monotonic() - STARTED:6.0f} s] {text}", flush=True)


class MutationError(Exception):
    pass


# Table

def read_table(path):
    if not path.exists():
        return []
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if list(row) != FIELDS:
            raise MutationError(f"{path}: columns must be {','.join(FIELDS)}")
    return rows


def write_table(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


# Expression tokens

TOKEN = re.compile(r"""
   (?P<num>\d+\s*'[sS]?[dDhHbBoO]\s*[0-9a-fA-F_xXzZ?]+|'[01xXzZ]|\d+(?:\.\d+)?)
  |(?P<id>[A-Za-z_$][\w$]*(?:\.[A-Za-z_][\w$]*)*)
  |(?P<op>===|!==|<<<|>>>|->|<=|>=|==|!=|&&|\|\||<<|>>|\+:|-:|\*\*|\S)
""", re.X)

PRECEDENCE = {"**": 10, "*": 9, "/": 9, "%": 9, "+": 8, "-": 8, "<<": 7, ">>": 7, "<<<": 7,
              ">>>": 7, "<": 6, "<=": 6, ">": 6, ">=": 6, "==": 5, "!=": 5, "===": 5, "!==": 5,
              "&": 4, "^": 3, "|": 2, "&&": 1, "||": 0}
SWAPPABLE = {"-", "/", "%", "<", ">", "<=", ">=", "<<", ">>", "<<<", ">>>"}
LEFT_BOUNDS = {None, "(", "{", "[", ",", "?", ":", "=", "ASSIGN", "return"}
RIGHT_BOUNDS = {None, ")", "}", "]", ",", ";", "?", ":"}
STATEMENT_STARTS = {None, ";", "begin", "else", "end", ":"}
KEYWORDS = {"if", "else", "begin", "end", "for", "while", "case", "endcase", "return", "assign",
            "always_ff", "always_comb", "always", "posedge", "negedge", "or", "int", "logic"}


class Token:
    def __init__(self, kind, text, start, end):
        self.kind, self.text, self.start, self.end = kind, text, start, end


def tokenize(code):
    tokens = []
    for match in TOKEN.finditer(code):
        kind = match.lastgroup
        text = match.group()
        if kind == "id" and text in KEYWORDS:
            kind = "kw"
        tokens.append(Token(kind, text, match.start(), match.end()))

    # Mark the nonblocking assignments, whose <= is no comparison
    for index, token in enumerate(tokens):
        if token.text != "<=":
            continue
        start = primary_start(tokens, index - 1)
        if start is None:
            continue
        before = tokens[start - 1] if start > 0 else None
        if before is None or before.text in STATEMENT_STARTS:
            token.kind = "assign"
        elif before.text == ")":
            opening = matching_open(tokens, start - 1)
            if opening is not None and opening > 0 and tokens[opening - 1].text in {"if", "for", "@"}:
                token.kind = "assign"
    return tokens


def matching_open(tokens, index):
    closing = tokens[index].text
    opening = {")": "(", "]": "[", "}": "{"}[closing]
    depth = 0
    for position in range(index, -1, -1):
        if tokens[position].text == closing:
            depth += 1
        elif tokens[position].text == opening:
            depth -= 1
            if depth == 0:
                return position
    return None


def matching_close(tokens, index):
    opening = tokens[index].text
    closing = {"(": ")", "[": "]", "{": "}"}[opening]
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position].text == opening:
            depth += 1
        elif tokens[position].text == closing:
            depth -= 1
            if depth == 0:
                return position
    return None


def primary_start(tokens, end):
    """First token of an identifier with its selects, or of a number, ending at end"""
    if end < 0:
        return None
    position = end
    while tokens[position].text == "]":
        opening = matching_open(tokens, position)
        if opening is None or opening == 0:
            return None
        position = opening - 1
    if tokens[position].kind == "id":
        return position
    if tokens[position].kind == "num" and position == end:
        return position
    return None


def primary_end(tokens, start):
    if start >= len(tokens):
        return None
    if tokens[start].kind == "num":
        return start
    if tokens[start].kind != "id":
        return None
    position = start
    while position + 1 < len(tokens) and tokens[position + 1].text == "[":
        closing = matching_close(tokens, position + 1)
        if closing is None:
            return None
        position = closing
    return position


def neighbour_kind(tokens, index):
    if index < 0 or index >= len(tokens):
        return None
    token = tokens[index]
    return "ASSIGN" if token.kind == "assign" else token.text


# Line classes

COMMENT = re.compile(r"//.*$|/\*.*?\*/")
STRING = re.compile(r'"(?:[^"\\]|\\.)*"')
DECLARATION = re.compile(r"^\s*(\(\*.*?\*\)\s*)?(input|output|inout|logic|wire|reg|bit|byte|int|integer|genvar|typedef|"
                         r"parameter|localparam|struct|enum|module|package|import|function|task|"
                         r"\w+_t)\b")
RESET_IF = re.compile(r"\bif\s*\(\s*(!\s*)?\w*(rst|reset)\w*\s*\)")
STATEMENT = re.compile(r"([A-Za-z_][\w.]*(?:\[[^\]]*\])*)\s*<=\s*[^;]+;")
ENABLE_NAME = re.compile(r"(valid|stb|ready|enable)$|(^|_)(we|en|wen|ena)$")


def code_lines(lines, verilog=False):
    """Lines with comments blanked, so positions still match the source

    In Verilog, string literals and the simulation-only blocks are blanked as well, since a
    fault in a message or an assertion is no fault of the design.
    """
    result = []
    in_block = False
    simulation_depth = 0
    for line in lines:
        code = line
        if in_block:
            end = code.find("*/")
            if end < 0:
                result.append(" " * len(code))
                continue
            code = " " * (end + 2) + code[end + 2:]
            in_block = False
        code = COMMENT.sub(lambda match: " " * len(match.group()), code)
        start = code.find("/*")
        if start >= 0:
            code = code[:start] + " " * (len(code) - start)
            in_block = True
        if verilog:
            code = STRING.sub(lambda match: '"' + " " * (len(match.group()) - 2) + '"', code)
            directive = code.strip()
            if simulation_depth:
                if directive.startswith(("`ifdef", "`ifndef")):
                    simulation_depth += 1
                elif directive.startswith("`endif"):
                    simulation_depth -= 1
                code = " " * len(code)
            elif re.match(r"`ifndef\s+SYNTHESIS\b", directive):
                simulation_depth = 1
                code = " " * len(code)
        result.append(code)
    return result


def reset_statements(codes):
    """Statements of reset branches, by line"""
    found = {}
    items = re.compile(r"\bbegin\b|\bend\b|" + STATEMENT.pattern)
    index = 0
    while index < len(codes):
        match = RESET_IF.search(codes[index])
        if not match:
            index += 1
            continue
        rest = codes[index][match.end():]
        if not re.match(r"\s*begin\b", rest):
            statement = STATEMENT.search(rest)
            if statement:
                found.setdefault(index, []).append((match.end() + statement.start(),
                                                    match.end() + statement.end()))
            index += 1
            continue

        # Follow the begin block to its end
        depth = 0
        line = index
        column = match.end()
        closed = False
        while line < len(codes) and not closed:
            for item in items.finditer(codes[line][column:]):
                word = item.group()
                if word == "begin":
                    depth += 1
                elif word == "end":
                    depth -= 1
                    if depth == 0:
                        closed = True
                        break
                elif depth >= 1:
                    found.setdefault(line, []).append((column + item.start(), column + item.end()))
            if not closed:
                line += 1
                column = 0
        index = line + 1
    return found


# Fault sites

class Site:
    def __init__(self, start, end, choices):
        self.start, self.end, self.choices = start, end, choices


def sites_invert(line, code, context):
    if DECLARATION.match(code):
        return []
    sites = []
    tokens = tokenize(code)
    for index, token in enumerate(tokens):
        if token.text == "if" and index + 1 < len(tokens) and tokens[index + 1].text == "(":
            closing = matching_close(tokens, index + 1)
            if closing is not None and closing > index + 2:
                start, end = tokens[index + 2].start, tokens[closing - 1].end
                sites.append(Site(start, end, [f"!({line[start:end]})"]))
        elif token.text == "?":
            depth = 0
            position = index - 1
            while position >= 0:
                text = tokens[position].text
                if text in ")]}":
                    depth += 1
                elif text in "([{":
                    if depth == 0:
                        break
                    depth -= 1
                elif depth == 0 and (text in {",", "?", ":", "="} or tokens[position].kind == "assign"):
                    break
                position -= 1
            if position < 0 or position == index - 1:
                continue
            start, end = tokens[position + 1].start, tokens[index - 1].end
            sites.append(Site(start, end, [f"!({line[start:end]})"]))
        elif token.text in {"=", "<="} and (token.kind == "assign" or token.text == "="):
            following = tokens[index + 1:]
            ends = [position for position, item in enumerate(following) if item.text == ";"]
            if ends != [len(following) - 1]:
                continue
            if len(following) == 2 and following[1].text == ";" and following[0].text in {"1'b0", "1'b1"}:
                flipped = "1'b1" if following[0].text == "1'b0" else "1'b0"
                sites.append(Site(following[0].start, following[0].end, [flipped]))
            elif following and following[-1].text == ";" and "?" not in [t.text for t in following]:
                depth = 0
                logical = False
                for item in following[:-1]:
                    if item.text in "([{":
                        depth += 1
                    elif item.text in ")]}":
                        depth -= 1
                    elif depth == 0 and item.text in {"&&", "||", "==", "!=", "<", ">", "<=", ">="}:
                        logical = True
                if logical:
                    start, end = following[0].start, following[-2].end
                    sites.append(Site(start, end, [f"!({line[start:end]})"]))
    return sites


def sites_constant(line, code, context):
    if context["file"] == GENERATED:
        return []
    tokens = tokenize(code)
    declaration = DECLARATION.match(code)
    after_equals = False
    bracket = 0
    sites = []
    for index, token in enumerate(tokens):
        if token.text == "[":
            bracket += 1
        elif token.text == "]":
            bracket -= 1
        elif token.text == "=":
            after_equals = True
        if token.kind != "num" or bracket > 0 or (declaration and not after_equals):
            continue
        previous = tokens[index - 1].text if index > 0 else None
        following = tokens[index + 1].text if index + 1 < len(tokens) else None
        if previous in {"#", "'"} or following == "'":
            continue
        sized = re.fullmatch(r"(\d+)\s*'([sS]?)([dD])\s*(\d+)", token.text)
        if sized:
            width, value = int(sized[1]), int(sized[4])
            prefix = token.text[:sized.start(4)]
            choices = [prefix + str(value + step) for step in (1, -1) if 0 <= value + step < 2 ** width]
        elif re.fullmatch(r"\d+", token.text):
            value = int(token.text)
            choices = [str(value + step) for step in (1, -1) if value + step >= 0]
        else:
            continue
        sites.append(Site(token.start, token.end, choices))
    return sites


def sites_swap(line, code, context):
    if DECLARATION.match(code):
        return []
    tokens = tokenize(code)
    sites = []
    for index, token in enumerate(tokens):
        if token.text not in SWAPPABLE or token.kind == "assign":
            continue
        left_start = primary_start(tokens, index - 1)
        right_end = primary_end(tokens, index + 1)
        if left_start is None or right_end is None:
            continue
        precedence = PRECEDENCE[token.text]
        before = neighbour_kind(tokens, left_start - 1)
        after = neighbour_kind(tokens, right_end + 1)
        if before not in LEFT_BOUNDS:
            unary = left_start - 2 < 0 or tokens[left_start - 2].kind in {"op", "kw", "assign"}
            if before not in PRECEDENCE or PRECEDENCE[before] >= precedence or unary:
                continue
        if after not in RIGHT_BOUNDS and (after not in PRECEDENCE or PRECEDENCE[after] > precedence):
            continue
        left = line[tokens[left_start].start:tokens[index - 1].end]
        right = line[tokens[index + 1].start:tokens[right_end].end]
        if left == right:
            continue
        start, end = tokens[left_start].start, tokens[right_end].end
        middle = line[tokens[index - 1].end:tokens[index + 1].start]
        sites.append(Site(start, end, [right + middle + left]))
    return sites


def sites_reset(line, code, context):
    if context["unit"] not in RESET_UNITS:
        return []
    return [Site(start, end, [";"]) for start, end in context["resets"].get(context["index"], [])]


def sites_stuck(line, code, context):
    if context["index"] in context["resets"] or RESET_IF.search(code):
        return []
    sites = []
    for match in re.finditer(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", code):
        expression = match[2].strip()
        if ENABLE_NAME.search(match[1]) and expression:
            choices = [value for value in ("'0", "'1") if value != expression]
            sites.append(Site(match.start(2), match.end(2), choices))
    pattern = r"(?:^|(?<=\bassign\b)|(?<=\bbegin\b)|(?<=\belse\b)|(?<=\)))\s*([A-Za-z_]\w*)" \
              r"(?:\[[^\]]*\])*\s*(<=|=)(?!=)\s*([^;]+);"
    for match in re.finditer(pattern, code):
        if ENABLE_NAME.search(match[1]):
            expression = match[3].strip()
            choices = [value for value in ("'0", "'1") if value != expression]
            sites.append(Site(match.start(3), match.start(3) + len(match[3].rstrip()), choices))
    return sites


def sites_slice(line, code, context):
    if DECLARATION.match(code) or context["file"] == GENERATED:
        return []
    sites = []
    for match in re.finditer(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", code):
        high, low = int(match[1]), int(match[2])
        choices = [f"[{high + step}:{low + step}]" for step in (1, -1) if low + step >= 0]
        sites.append(Site(match.start(), match.end(), choices))
    for match in re.finditer(r"\[([^\[\]:]+?)\s*(\+:|-:)\s*([^\[\]]+)\]", code):
        base = match[1].strip()
        if re.fullmatch(r"\d+", base):
            moved = [str(int(base) + step) for step in (1, -1) if int(base) + step >= 0]
        else:
            moved = [f"{base} + 1", f"{base} - 1"]
        sites.append(Site(match.start(), match.end(), [f"[{value} {match[2]} {match[3].strip()}]"
                                                       for value in moved]))
    return sites


def sites_table(line, code, context):
    if context["file"] != GENERATED or context["index"] not in context["table_lines"]:
        return []
    sites = []
    for match in re.finditer(r"(\d+)'h([0-9a-fA-F]+)", code):
        width, digits = int(match[1]), match[2]
        value = int(digits, 16)
        choices = [f"{width}'h{value ^ (1 << bit):0{len(digits)}x}" for bit in range(width)]
        sites.append(Site(match.start(), match.end(), choices))
    return sites


def sites_io_type(line, code, context):
    match = re.search(r"IO_TYPE=(\w+)", code)
    if not code.startswith("IOBUF") or not match:
        return []
    choices = [name for name in ("LVCMOS33", "LVCMOS25", "LVCMOS18", "LVCMOS15", "LVDS") if name != match[1]]
    return [Site(match.start(1), match.end(1), choices)]


def sites_pin(line, code, context):
    match = re.search(r'SITE\s+"([^"]+)"', code)
    if not code.startswith("LOCATE") or not match:
        return []
    pins = context["pins"]
    bank = pins.get(match[1])
    choices = sorted(pin for pin, pin_bank in pins.items()
                     if pin_bank == bank and pin not in context["used_sites"])
    return [Site(match.start(1), match.end(1), choices)] if choices else []


def sites_frequency(line, code, context):
    match = re.search(r"([0-9.]+)\s+MHZ", code)
    if not code.startswith("FREQUENCY") or not match:
        return []
    return [Site(match.start(1), match.end(1), [f"{float(match[1]) * 0.9:.2f}"])]


def sites_no_clock(line, code, context):
    if not code.startswith("FREQUENCY"):
        return []
    return [Site(0, len(line.rstrip()), [""])]


RTL_OPERATORS = {
    "MUT-01": sites_invert,
    "MUT-02": sites_constant,
    "MUT-03": sites_swap,
    "MUT-04": sites_reset,
    "MUT-05": sites_stuck,
    "MUT-06": sites_slice,
    "MUT-07": sites_table,
}
CONSTRAINT_OPERATORS = {
    "MUT-08": sites_io_type,
    "MUT-09": sites_pin,
    "MUT-10": sites_frequency,
    "MUT-11": sites_no_clock,
}
OPERATORS = {**RTL_OPERATORS, **CONSTRAINT_OPERATORS}


# Source files and their benches

def bench_units(tree):
    makefile = (tree / "Makefile").read_text()
    match = re.search(r"^BENCHES\s*:=(.*)$", makefile, re.M)
    if not match:
        raise MutationError("the top Makefile lists no BENCHES")
    return [unit for unit in match[1].split() if (tree / "tb" / unit / "Makefile").exists()]


def bench_text(tree, unit):
    texts = []
    for path in sorted((tree / "tb" / unit).iterdir()):
        if path.is_file():
            texts.append(path.read_text(errors="replace"))
    return "\n".join(texts)


def unit_files(tree, unit):
    """RTL files of a unit that its bench reads"""
    bench = bench_text(tree, unit)
    files = []
    for path in sorted((tree / "rtl" / unit).glob("*.sv")):
        if path.name in bench or f"rtl/{unit}/*.sv" in bench:
            files.append(path.relative_to(tree).as_posix())
    return files


def table_users(tree):
    """Lines of the constant package by the unit that reads their table"""
    lines = (tree / GENERATED).read_text().splitlines()
    users = {}
    sources = {unit: "\n".join(path.read_text() for path in sorted((tree / "rtl" / unit).glob("*.sv")))
               for unit in TABLE_UNITS}
    index = 0
    while index < len(lines):
        match = re.search(r"localparam\s+logic\s+\[[^\]]*\]\s+(\w+)_FLAT\s*=\s*\{", lines[index])
        if not match:
            index += 1
            continue
        function = match[1].lower() + "("
        readers = [unit for unit in TABLE_UNITS if function in sources[unit]]
        index += 1
        while index < len(lines) and "};" not in lines[index]:
            if readers:
                users[index] = readers[0]
            index += 1
    return users


def file_context(tree, path, unit, extra):
    lines = (tree / path).read_text().splitlines()
    codes = code_lines(lines, verilog=path.endswith((".sv", ".v")))
    context = {"file": path, "unit": unit, "resets": reset_statements(codes), **extra}
    return lines, codes, context


def check_command(row_file, unit):
    if row_file == LPF:
        return CONSTRAINT_CHECK
    return f"make -C tb/{unit}"


def unit_of_check(check):
    match = re.fullmatch(r"make -C tb/(\w+)(?: [\w.-]+)*", check)
    return match[1] if match else None


# Planting

def expanded_pair(line, site, choice):
    start, end = site.start, site.end
    target = line[start:end]
    while line.count(target) > 1 and (start > 0 or end < len(line)):
        start, end = max(0, start - 1), min(len(line), end + 1)
        target = line[start:end]
    planted = line[start:site.start] + choice + line[site.end:end]
    return target, planted


def constraint_context(tree):
    with open(IODB) as handle:
        iodb = json.load(handle)
    banks = {(item["row"], item["col"], item["pio"]): item["bank"] for item in iodb["pio_metadata"]}
    pins = {name: banks.get((place["row"], place["col"], place["pio"]))
            for name, place in iodb["packages"]["CABGA381"].items()}
    used = set(re.findall(r'SITE\s+"([^"]+)"', (tree / LPF).read_text()))
    return {"pins": pins, "used_sites": used}


def locate_line(lines, anchor):
    """Line of the anchor, or else the line most like it once comments are set aside"""
    stripped = [line.strip() for line in lines]
    exact = [index for index, text in enumerate(stripped) if text == anchor]
    if len(exact) == 1:
        return exact[0], 1.0
    if len(exact) > 1:
        raise MutationError(f"anchor is on {len(exact)} lines: {anchor}")

    def normal(text):
        return " ".join(text.split())

    wanted = normal(code_lines([anchor])[0])
    scores = sorted(((difflib.SequenceMatcher(None, wanted, normal(code)).ratio(), index)
                     for index, code in enumerate(code_lines(lines)) if code.strip()), reverse=True)
    if not scores or scores[0][0] < 0.75:
        raise MutationError(f"anchor not found, its logic may be deleted: {anchor}")
    if len(scores) > 1 and scores[1][0] > scores[0][0] - 0.02:
        raise MutationError(f"anchor matches lines {scores[0][1] + 1} and {scores[1][1] + 1} alike")
    return scores[0][1], scores[0][0]


def plant(tree, row):
    """Plant one row into tree, return the line number and the old and new text"""
    path = tree / row["file"]
    if not path.exists():
        raise MutationError(f"{row['file']} does not exist")
    text = path.read_text()
    lines = text.splitlines()
    index, similarity = locate_line(lines, row["anchor"])
    line = lines[index]

    if line.count(row["target"]) == 1:
        new = line.replace(row["target"], row["planted"])
    else:
        # Rewritten line, so plant the same operator at its closest site
        unit = unit_of_check(row["check"])
        extra = constraint_context(tree) if row["file"] == LPF else {}
        if row["file"] == GENERATED:
            extra["table_lines"] = set(table_users(tree))
        _, codes, context = file_context(tree, row["file"], unit, extra)
        context["index"] = index
        best = None
        for site in OPERATORS[row["operator"]](line, codes[index], context):
            for choice in site.choices:
                target, planted = expanded_pair(line, site, choice)
                score = (difflib.SequenceMatcher(None, row["target"], target).ratio()
                         + difflib.SequenceMatcher(None, row["planted"], planted).ratio())
                if best is None or score > best[0]:
                    best = (score, target, planted)
        if best is None or best[0] < 1.2:
            raise MutationError(f"line {index + 1} has no site like {row['target']!r} any more")
        new = line.replace(best[1], best[2], 1)

    if new == line:
        raise MutationError(f"planting changes nothing on line {index + 1}")
    lines[index] = new
    path.write_text("\n".join(lines) + ("\n" if text.endswith("\n") else ""))
    return index + 1, similarity, line, new


# Trees

def copy_tree(source, destination):
    def ignore(folder, names):
        skipped = {"__pycache__", ".pytest_cache"}
        if Path(folder).resolve() == source.resolve():
            skipped |= {"build", ".git"}
        return [name for name in names if name in skipped]

    shutil.copytree(source, destination, ignore=ignore, symlinks=True)
    (destination / "build").mkdir()


def lint(tree):
    """Errors and warnings of the RTL under the bench flags"""
    sources = sorted(str(p) for pattern in ("*.sv", "*.v") for p in (tree / "sim" / "ecp5").glob(pattern))
    packages = sorted(str(p) for p in (tree / "rtl").glob("*/*_pkg.sv"))
    others = sorted(str(p) for p in (tree / "rtl").glob("*/*.sv") if str(p) not in packages)
    result = subprocess.run(["verilator", *LINT_FLAGS, *sources, *packages, *others],
                            capture_output=True, text=True, cwd=tree)
    messages = [line.replace(str(tree), "") for line in result.stderr.splitlines()
                if line.startswith(("%Warning", "%Error"))]
    errors = [line for line in messages if line.startswith("%Error")]
    if result.returncode != 0 and not errors:
        errors = [f"verilator exit {result.returncode}"]
    return errors, sorted(line for line in messages if line.startswith("%Warning"))


# Draw

def draw(args):
    table_path = Path(args.table)
    rows = read_table(table_path)
    rng = random.Random(args.seed)
    areas = args.area or []
    if areas:
        args.rtl = args.rtl or 0
        args.constraints = args.constraints or 0
    else:
        args.rtl = 2 if args.rtl is None else args.rtl
        args.constraints = 1 if args.constraints is None else args.constraints
    say(f"draw with seed {args.seed}, {args.rtl} RTL rows, {args.constraints} constraint rows"
        + (f" and one row in each of {' '.join(areas)}" if areas else ""))

    scratch = WORK / "draw"
    if scratch.exists():
        shutil.rmtree(scratch)
    copy_tree(ROOT, scratch)
    errors, base_warnings = lint(scratch)
    if errors:
        raise MutationError(f"the RTL does not lint: {errors[0]}")

    # Collect the lines that offer a site, unit by unit
    units = args.units.split(",") if args.units else bench_units(scratch)
    say(f"units with a bench: {' '.join(units)}")
    table_lines = table_users(scratch)
    pool = {unit: [] for unit in units}
    for unit in units:
        for path in unit_files(scratch, unit):
            lines, codes, context = file_context(scratch, path, unit, {})
            add_lines(pool[unit], path, lines, codes, context, RTL_OPERATORS)
    lines, codes, context = file_context(scratch, GENERATED, None, {"table_lines": set(table_lines)})
    for index, unit in sorted(table_lines.items()):
        if unit in pool:
            context["unit"] = unit
            add_lines(pool[unit], GENERATED, lines, codes, context, {"MUT-07": sites_table},
                      only=[index])
    for unit in units:
        say(f"  {unit}: {len(pool[unit])} lines with sites")
    lines, codes, context = file_context(scratch, LPF, None, constraint_context(scratch))
    lpf_pool = []
    add_lines(lpf_pool, LPF, lines, codes, context, CONSTRAINT_OPERATORS)
    say(f"  constraints: {len(lpf_pool)} lines with sites")

    taken = {(row["file"], row["anchor"], row["operator"], row["target"]) for row in rows}
    number = max([int(row["id"][1:]) for row in rows] + [0])
    added = []

    def pick(candidates, with_lint, area=False):
        nonlocal number
        paths = sorted({candidate[0] for candidate in candidates})
        for _ in range(200):
            # Draw a file first, so a long constant table weighs as one file
            chosen = rng.choice(paths)
            path, index, sites_by_operator, owner = rng.choice([c for c in candidates if c[0] == chosen])
            operator = rng.choice(sorted(sites_by_operator))
            site = rng.choice(sites_by_operator[operator])
            choice = rng.choice(site.choices)
            source = (scratch / path).read_text().splitlines()
            target, planted = expanded_pair(source[index], site, choice)
            anchor = source[index].strip()
            if (path, anchor, operator, target) in taken:
                continue
            check = owner if area else check_command(path, owner)
            row = {"id": f"M{number + 1:03d}", "operator": operator, "file": path, "anchor": anchor,
                   "target": target, "planted": planted, "check": check, "status": "live", "note": ""}
            if with_lint:
                original = (scratch / path).read_text()
                plant(scratch, row)
                errors, warnings = lint(scratch)
                (scratch / path).write_text(original)
                new_warnings = sorted(set(warnings) - set(base_warnings))
                if errors or new_warnings:
                    reason = (errors or new_warnings)[0]
                    say(f"  skip {operator} {path}:{index + 1} {target!r}, it does not build cleanly: {reason}")
                    continue
            number += 1
            taken.add((path, anchor, operator, target))
            say(f"  {row['id']} {operator} {path}:{index + 1} {target!r} -> {planted!r}, check {row['check']}")
            return row
        raise MutationError("no site found in 200 tries")

    for _ in range(args.rtl):
        unit = rng.choice([unit for unit in units if pool[unit]])
        added.append(pick(pool[unit], True))
    for _ in range(args.constraints):
        added.append(pick(lpf_pool, False))

    # Draw one row in each named area, from its own files, lines and operators
    for area in areas:
        parts, operators, pattern = AREAS[area]
        candidates = []
        for path, check in parts.items():
            extra = constraint_context(scratch) if path == LPF else {}
            lines, codes, context = file_context(scratch, path, unit_of_check(check), extra)
            found = []
            add_lines(found, path, lines, codes, context, {name: OPERATORS[name] for name in operators})
            candidates += [(path, index, sites, check) for path, index, sites, _ in found
                           if re.search(pattern, codes[index].strip())]
        say(f"  area {area}: {len(candidates)} lines with sites")
        if not candidates:
            raise MutationError(f"area {area} offers no line")
        added.append(pick(candidates, not parts.keys() == {LPF}, area=True))

    write_table(table_path, rows + added)
    say(f"added {len(added)} rows to {table_path}, {len(rows) + len(added)} in all")
    shutil.rmtree(scratch)
    return 0


def add_lines(pool, path, lines, codes, context, operators, only=None):
    counts = {}
    for line in lines:
        counts[line.strip()] = counts.get(line.strip(), 0) + 1
    for index in (only if only is not None else range(len(lines))):
        if not lines[index].strip() or counts[lines[index].strip()] > 1:
            continue
        context["index"] = index
        found = {}
        for operator, finder in operators.items():
            sites = [site for site in finder(lines[index], codes[index], context) if site.choices]
            if sites:
                found[operator] = sites
        if found:
            pool.append((path, index, found, context["unit"]))


# Apply

def apply(args):
    rows = {row["id"]: row for row in read_table(Path(args.table))}
    if args.row not in rows:
        raise MutationError(f"no row {args.row}")
    destination = Path(args.dir)
    if destination.exists():
        raise MutationError(f"{destination} exists, give a new folder")
    copy_tree(ROOT, destination)
    number, similarity, old, new = plant(destination, rows[args.row])
    print(f"{args.row} {rows[args.row]['operator']} planted in {destination / rows[args.row]['file']}:{number}")
    if similarity < 1.0:
        print(f"  the anchor moved, closest line at similarity {similarity:.2f}")
    print(f"  - {old.strip()}")
    print(f"  + {new.strip()}")
    return 0


# Run

def evidence(log):
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    failing = [line.strip() for line in lines
               if re.search(r"\bFAIL|Assertion failed|%Error|%Fatal|\b[1-9]\d* failed\b", line)]
    summary = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line.strip())]
    parts = failing[:1] + summary[-1:]
    return " | ".join(dict.fromkeys(parts)) or (lines[-1].strip() if lines else "no output")


def run_check(tree, check, log, timeout):
    """Exit code of the check, or None after a time-out"""
    with open(log, "a") as handle:
        handle.write(f"$ {check}\n")
        handle.flush()
        process = subprocess.Popen(["bash", "-c", check], cwd=tree, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Stop the whole session of the check, simulators included
            os.killpg(process.pid, 9)
            process.wait()
            return None


def seed_vectors(tree, vectors):
    """Link the model vectors into the places where the benches look for them"""
    for case in UNIT_CASES:
        source = vectors / case
        key = subprocess.run(
            ["bash", "-c", f'cat tests/cases/{case}.json model/prach/*.py tools/gen_vectors.py '
                           f'| sha256sum | cut -c1-12'],
            cwd=tree, capture_output=True, text=True).stdout.strip()
        for place in (f"build/vectors/{case}", f"build/tb/extract/vectors/{case}",
                      f"build/tb/fft/vectors/{case}", f"build/combine/vectors/{case}-{key}"):
            destination = tree / place
            destination.parent.mkdir(parents=True, exist_ok=True)
            shutil.copytree(source, destination, copy_function=os.link)


def run(args):
    table_path = Path(args.table)
    rows = read_table(table_path)
    if args.rows:
        wanted = set(args.rows.split(","))
        rows = [row for row in rows if row["id"] in wanted]
    live = [row for row in rows if row["status"] == "live"]
    for row in rows:
        if row["status"] != "live":
            say(f"{row['id']} listed as {row['status']}, not run: {row['note']}")
    if not live:
        say("no row to run")
        print("0 passed, 1 failed")
        return 1
    committed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", str(table_path)], cwd=ROOT,
                               capture_output=True).returncode == 0
    tracked = subprocess.run(["git", "ls-files", "--error-unmatch", str(table_path)], cwd=ROOT,
                             capture_output=True).returncode == 0
    if not (committed and tracked):
        say(f"note: {table_path} differs from the committed table")

    # Take one snapshot of the tree and write the model vectors once
    if WORK.exists():
        for path in WORK.iterdir():
            if path.is_dir():
                shutil.rmtree(path)
            else:
                path.unlink()
    WORK.mkdir(parents=True, exist_ok=True)
    snapshot = WORK / "tree"
    copy_tree(ROOT, snapshot)
    say(f"{len(live)} rows, snapshot in {snapshot}")
    vectors = WORK / "vectors"
    checks = sorted({row["check"] for row in live})
    if any(unit_of_check(check) for check in checks):
        say(f"writing model vectors for {' '.join(UNIT_CASES)}")
        processes = [subprocess.Popen([sys.executable, "tools/gen_vectors.py", f"tests/cases/{case}.json",
                                       str(vectors / case)], cwd=snapshot,
                                      stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
                     for case in UNIT_CASES]
        if any(process.wait() != 0 for process in processes):
            say("model vectors failed")
            print("0 passed, 1 failed")
            return 1

    def prepare(name):
        tree = WORK / name
        copy_tree(snapshot, tree)
        if vectors.exists():
            seed_vectors(tree, vectors)
        return tree

    baseline = {}

    def baseline_job(number, check):
        tree = WORK / f"baseline-{number}"
        log = WORK / f"baseline-{number}.log"
        say(f"baseline {number} started: {check}")
        try:
            prepare(tree.name)
            code = run_check(tree, check, log, args.timeout)
        except (OSError, MutationError) as error:
            code = f"runner error, {error}"
        baseline[check] = code
        state = "timed out" if code is None else "passes" if code == 0 else f"FAILS ({evidence(log)})"
        say(f"baseline {number} {state}: {check}")
        if not args.keep and tree.exists():
            shutil.rmtree(tree)

    results = {}

    def row_job(row):
        name = row["id"]
        tree = WORK / name
        try:
            results[name] = check_row(row, prepare(name), WORK / f"{name}.log")
        except (OSError, MutationError) as error:
            results[name] = ("failed", f"runner error, {error}")
        say(f"{name} {results[name][0]}: {results[name][1]}")
        if not args.keep and tree.exists():
            shutil.rmtree(tree)

    def check_row(row, tree, log):
        name = row["id"]
        try:
            number, similarity, old, new = plant(tree, row)
        except MutationError as error:
            return "failed", f"not planted, {error}"
        moved = "" if similarity == 1.0 else f", anchor followed at similarity {similarity:.2f}"
        say(f"{name} {row['operator']} planted at {row['file']}:{number}{moved}: {new.strip()}")
        log.write_text(f"{row['file']}:{number}\n- {old}\n+ {new}\n")

        # Build first, since a fault that does not build is no bug
        if row["file"].startswith("rtl/"):
            errors, _ = lint(tree)
            if errors:
                return "failed", f"does not build, so the row must leave the table: {errors[0]}"

        say(f"{name} running {row['check']}")
        code = run_check(tree, row["check"], log, args.timeout)
        if code is None:
            return "failed", f"check timed out after {args.timeout} s"
        if code == 0:
            return "failed", "SURVIVED, the check passes with the fault"
        return "caught", evidence(log)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(baseline_job, number, check) for number, check in enumerate(checks, 1)]
        futures += [pool.submit(row_job, row) for row in live]
        for future in futures:
            future.result()

    # A fault only counts as caught by a check that passes without it
    passed = failed = 0
    print()
    print(f"{'row':6} {'operator':8} {'result':8} check")
    for row in live:
        state, detail = results[row["id"]]
        if state == "caught" and baseline.get(row["check"]) != 0:
            state, detail = "failed", "the check does not pass without the fault either"
        if state == "caught":
            passed += 1
        else:
            failed += 1
        print(f"{row['id']:6} {row['operator']:8} {state:8} {row['check']}")
        print(f"       {detail}")
    print(f"logs in {WORK}, {time.monotonic() - STARTED:.0f} s in all")
    print(f"{passed} passed, {failed} failed")
    if not args.keep:
        shutil.rmtree(snapshot)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=str(TABLE))
    commands = parser.add_subparsers(dest="command", required=True)

    draw_parser = commands.add_parser("draw", help="add rows to the table")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl", type=int, help="RTL rows, 2 unless an area is named")
    draw_parser.add_argument("--constraints", type=int, help="constraint rows, 1 unless an area is named")
    draw_parser.add_argument("--area", action="append", choices=sorted(AREAS),
                             help="draw one row in this area, repeatable")
    draw_parser.add_argument("--units", help="comma-separated units, by default every bench of the Makefile")

    apply_parser = commands.add_parser("apply", help="copy the tree and plant one row")
    apply_parser.add_argument("row")
    apply_parser.add_argument("dir")

    run_parser = commands.add_parser("run", help="plant every live row and run its check")
    run_parser.add_argument("--rows", help="comma-separated row ids")
    run_parser.add_argument("--jobs", type=int, default=max(2, (os.cpu_count() or 2) // 2))
    run_parser.add_argument("--timeout", type=int, default=1500)
    run_parser.add_argument("--keep", action="store_true", help="keep the copies under build/mutation")

    args = parser.parse_args()
    try:
        return {"draw": draw, "apply": apply, "run": run}[args.command](args)
    except (MutationError, OSError) as error:
        print(f"error: {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
