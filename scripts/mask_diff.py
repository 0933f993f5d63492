#!/usr/bin/env python3
# ==============================================================================
# mask_diff.py  Routing and cut masks changed between two layouts
# ==============================================================================
"""Usage: mask_diff.py --tech-lef LEF [--hold LAYERS] [--out FILE] [--limit N] BEFORE.def AFTER.def

Exit status: 0 report written, 1 a held layer changed, 2 a layout or the LEF could not be read in full.
"""

import argparse
import math
import re
import sys
import traceback
from bisect import bisect_right
from collections import Counter

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
# Options without shapes and their argument counts. None marks a list of name and value pairs.
PIN_OPTIONS = {"SPECIAL": 0, "DIRECTION": 1, "NETEXPR": 1, "SUPPLYSENSITIVITY": 1, "GROUNDSENSITIVITY": 1, "USE": 1,
               "ANTENNAPINPARTIALMETALAREA": 1, "ANTENNAPINPARTIALMETALSIDEAREA": 1, "ANTENNAPINPARTIALCUTAREA": 1,
               "ANTENNAPINDIFFAREA": 1, "ANTENNAMODEL": 1, "ANTENNAPINGATEAREA": 1, "ANTENNAPINMAXAREACAR": 1,
               "ANTENNAPINMAXSIDEAREACAR": 1, "ANTENNAPINMAXCUTCAR": 1}
NET_OPTIONS = {"SHIELDNET": 1, "XTALK": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "FIXEDBUMP": 0, "FREQUENCY": 1,
               "ORIGINAL": 1, "USE": 1, "PATTERN": 1, "ESTCAP": 1, "WEIGHT": 1, "PROPERTY": None}
SPECIAL_OPTIONS = {"VOLTAGE": 1, "WIDTH": 2, "SPACING": 2, "SOURCE": 1, "FIXEDBUMP": 0, "ORIGINAL": 1, "USE": 1,
                   "PATTERN": 1, "ESTCAP": 1, "WEIGHT": 1, "PROPERTY": None}
OPTION_TAILS = {"LAYER": 1, "TRISTATE": 0, "RANGE": 2}
SHAPE_TYPES = {"RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE",
               "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC", "DRCFILL"}
WIRING = {"COVER", "FIXED", "ROUTED", "NOSHIELD"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "NETS", "FILLS"}
REFUSED_SECTIONS = {"SLOTS"}


class Refusal(Exception):
    pass


class StatementError(Exception):
    def __init__(self, index, message):
        super().__init__(message)
        self.index = index
        self.message = message


def split_tokens(line):
    if "#" in line:
        line = re.sub(r"(^|\s)#.*", "", line)
    if '"' in line:
        return re.findall(r'"[^"]*"|\S+', line)
    return line.split()


# ------------------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------------------

class Technology:
    def __init__(self, path):
        self.path = path
        self.layers = {}
        self.order = {}
        self.width = {}
        self.rules = {}
        self.lef_vias = {}
        try:
            self.read(path)
        except (ValueError, IndexError) as error:
            raise Refusal(f"{path}: not understood ({error})")

    def read(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise Refusal(f"{path}: {error}")
        text = re.sub(r"#[^\n]*", "", text)
        tokens = re.findall(r'"[^"]*"|\S+', text)
        index = 0
        while index < len(tokens):
            word = tokens[index].upper()
            if word == "END" and index + 1 < len(tokens) and tokens[index + 1].upper() == "LIBRARY":
                break
            if word in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO", "ARRAY"):
                name = tokens[index + 1]
                end = self.block_end(tokens, index + 2, name)
                body = tokens[index + 2:end]
                if word == "LAYER":
                    self.read_layer(name, body)
                elif word == "VIA":
                    self.lef_vias[name] = body
                elif word == "NONDEFAULTRULE":
                    self.read_lef_rule(name, body)
                index = end + 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                index = self.block_end(tokens, index + 1, tokens[index]) + 2
            elif word == "BEGINEXT":
                while index < len(tokens) and tokens[index].upper() != "ENDEXT":
                    index += 1
                index += 1
            else:
                while index < len(tokens) and tokens[index] != ";":
                    index += 1
                index += 1
        if not self.layers:
            raise Refusal(f"{path}: no LAYER definitions")

    def block_end(self, tokens, index, name):
        while index + 1 < len(tokens):
            if tokens[index].upper() == "END" and tokens[index + 1] == name:
                return index
            index += 1
        raise Refusal(f"{self.path}: block {name} has no END")

    def read_layer(self, name, body):
        self.order[name] = len(self.order)
        kind = None
        for statement in split_statements(body):
            if not statement:
                continue
            if statement[0].upper() == "TYPE":
                kind = statement[1].upper()
            elif statement[0].upper() == "WIDTH" and len(statement) == 2 and name not in self.width:
                self.width[name] = float(statement[1])
        self.layers[name] = kind

    def read_lef_rule(self, name, body):
        widths = {}
        index = 0
        while index < len(body):
            word = body[index].upper()
            if word == "LAYER":
                layer = body[index + 1]
                end = self.block_end(body, index + 2, layer)
                for statement in split_statements(body[index + 2:end]):
                    if statement and statement[0].upper() == "WIDTH":
                        widths[layer] = float(statement[1])
                index = end + 2
            elif word == "VIA":
                via = body[index + 1]
                end = self.block_end(body, index + 2, via)
                self.lef_vias[via] = body[index + 2:end]
                index = end + 2
            elif word == "END":
                index += 2
            else:
                while index < len(body) and body[index] != ";":
                    index += 1
                index += 1
        self.rules[name] = widths

    def routing(self, layer):
        return self.layers.get(layer) == "ROUTING"


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


# ------------------------------------------------------------------------------
# Via geometry, in half database units
# ------------------------------------------------------------------------------

def generated_via(params, layers_of):
    cut_x, cut_y = params["CUTSIZE"]
    space_x, space_y = params["CUTSPACING"]
    bottom, cut, top = params["LAYERS"]
    enclose = params["ENCLOSURE"]
    rows, cols = params.get("ROWCOL", (1, 1))
    origin_x, origin_y = params.get("ORIGIN", (0, 0))
    offset = params.get("OFFSET", (0, 0, 0, 0))
    for layer in (bottom, cut, top):
        layers_of(layer)
    array_w = cols * cut_x + (cols - 1) * space_x
    array_h = rows * cut_y + (rows - 1) * space_y
    ox, oy = 2 * origin_x, 2 * origin_y
    shapes = []
    for row in range(rows):
        for col in range(cols):
            x1 = -array_w + 2 * col * (cut_x + space_x) + ox
            y1 = -array_h + 2 * row * (cut_y + space_y) + oy
            shapes.append((cut, 0, "R", (x1, y1, x1 + 2 * cut_x, y1 + 2 * cut_y)))
    for layer, ex, ey, dx, dy in ((bottom, enclose[0], enclose[1], offset[0], offset[1]),
                                  (top, enclose[2], enclose[3], offset[2], offset[3])):
        x0, y0 = ox + 2 * dx, oy + 2 * dy
        shapes.append((layer, 0, "R", (x0 - array_w - 2 * ex, y0 - array_h - 2 * ey,
                                       x0 + array_w + 2 * ex, y0 + array_h + 2 * ey)))
    return shapes


def lef_via(name, body, tech, dbu):
    def dbu_of(value):
        return int(round(float(value) * dbu))

    shapes = []
    params = {}
    layer = None
    if body and body[0].upper() in ("DEFAULT", "GENERATED"):
        body = body[1:]
    for statement in split_statements(body):
        if not statement:
            continue
        word = statement[0].upper()
        if word == "LAYER":
            layer = statement[1]
            check_layer(tech, layer, f"via {name}")
        elif word in ("RECT", "POLYGON"):
            values = statement[1:]
            mask = 0
            if values and values[0].upper() == "MASK":
                mask = int(values[1])
                values = values[2:]
            numbers = [2 * dbu_of(value) for value in values]
            if layer is None or len(numbers) % 2 or len(numbers) < 4:
                raise Refusal(f"{tech.path}: via {name}: unreadable {word} statement")
            if word == "RECT":
                x1, y1, x2, y2 = numbers
                shapes.append((layer, mask, "R", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                shapes.append((layer, mask, "P", tuple(zip(numbers[0::2], numbers[1::2]))))
        elif word in ("RESISTANCE", "PROPERTY", "TOPOFSTACKONLY"):
            continue
        elif word == "VIARULE":
            params["VIARULE"] = statement[1]
        elif word == "LAYERS":
            params["LAYERS"] = tuple(statement[1:4])
        elif word in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            params[word] = tuple(dbu_of(value) if word != "ROWCOL" else int(value) for value in statement[1:3])
        elif word in ("ENCLOSURE", "OFFSET"):
            params[word] = tuple(dbu_of(value) for value in statement[1:5])
        else:
            raise Refusal(f"{tech.path}: via {name}: statement {statement[0]} not understood")
    if params:
        shapes.extend(generated_via(params, lambda layer: check_layer(tech, layer, name)))
    return shapes


def check_layer(tech, layer, where):
    if layer not in tech.layers:
        raise Refusal(f"{tech.path}: {where}: layer {layer} is not in the LEF")


class Via:
    def __init__(self, name, shapes, tech):
        self.name = name
        self.shapes = shapes
        self.counts = Counter(shape[0] for shape in shapes)
        metals = sorted({shape[0] for shape in shapes if tech.routing(shape[0])}, key=tech.order.get)
        if not metals:
            raise Refusal(f"via {name} has no routing layer")
        self.bottom, self.top = metals[0], metals[-1]
        self.count_items = tuple(self.counts.items())

    def other(self, layer):
        if layer == self.bottom:
            return self.top
        if layer == self.top:
            return self.bottom
        return None


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

class Layout:
    def __init__(self, path, tech):
        self.path = path
        self.tech = tech
        self.dbu = None
        self.vias = {}
        self.rules = {}
        self.fill_shapes = 0
        self.owners = {"net": {}, "special": {}, "pin": {}, "fill": {}}
        self.counts = Counter()
        self.statements = Counter()
        self.read()

    # --------------------------------------------------------------------------
    # Sections and statements
    # --------------------------------------------------------------------------

    def read(self):
        try:
            lines = open(self.path).read().split("\n")
        except OSError as error:
            raise Refusal(f"{self.path}: {error}")
        number = 0
        total = len(lines)
        ended = False
        while number < total:
            tokens = split_tokens(lines[number])
            number += 1
            if not tokens:
                continue
            word = tokens[0]
            sectioned = len(tokens) == 3 and tokens[1].isdigit() and tokens[2] == ";"
            if word == "UNITS":
                if len(tokens) != 5 or tokens[1:3] != ["DISTANCE", "MICRONS"] or not tokens[3].isdigit():
                    raise Refusal(f"{self.path}:{number}: UNITS statement not understood")
                self.dbu = int(tokens[3])
                self.lef_widths()
            elif word == "END" and tokens[1:2] == ["DESIGN"]:
                ended = True
                break
            elif word in REFUSED_SECTIONS:
                raise Refusal(f"{self.path}:{number}: section {word} is not compared")
            elif word in SECTIONS:
                if not sectioned:
                    raise Refusal(f"{self.path}:{number}: {word} section header not understood")
                if self.dbu is None:
                    raise Refusal(f"{self.path}:{number}: section {word} before UNITS")
                number = self.read_section(word, int(tokens[1]), lines, number)
            elif sectioned or word in ("PROPERTYDEFINITIONS", "BEGINEXT"):
                closing = ["ENDEXT"] if word == "BEGINEXT" else ["END", word]
                while number < total and split_tokens(lines[number])[:len(closing)] != closing:
                    number += 1
                number += 1
            elif ";" not in tokens:
                while number < total and ";" not in split_tokens(lines[number]):
                    number += 1
                number += 1
        if self.dbu is None:
            raise Refusal(f"{self.path}: no UNITS statement")
        if not ended:
            raise Refusal(f"{self.path}: no END DESIGN, the file is cut short")

    def lef_widths(self):
        dbu = self.dbu
        self.width = {layer: int(round(width * dbu)) for layer, width in self.tech.width.items()}
        for name, widths in self.tech.rules.items():
            self.rules[name] = {layer: int(round(width * dbu)) for layer, width in widths.items()}

    def via(self, name):
        via = self.vias.get(name)
        if via is None:
            body = self.tech.lef_vias.get(name)
            if body is None:
                return None
            via = Via(name, lef_via(name, body, self.tech, self.dbu), self.tech)
            self.vias[name] = via
        return via

    def read_section(self, section, declared, lines, number):
        total = len(lines)
        parse = {"VIAS": self.parse_via, "NONDEFAULTRULES": self.parse_rule, "PINS": self.parse_pin,
                 "SPECIALNETS": self.parse_special, "NETS": self.parse_net, "FILLS": self.parse_fill}[section]
        tokens = []
        starts = []
        lines_of = []
        count = 0
        while True:
            if number >= total:
                raise Refusal(f"{self.path}: section {section} has no END")
            line = lines[number]
            number += 1
            parts = split_tokens(line)
            if not parts:
                continue
            if not tokens and parts[0] == "END":
                if len(parts) < 2 or parts[1] != section:
                    raise Refusal(f"{self.path}:{number}: {line.strip()} inside {section}")
                break
            if ";" not in parts:
                starts.append(len(tokens))
                lines_of.append(number)
                tokens.extend(parts)
                continue
            while parts:
                if ";" in parts:
                    cut = parts.index(";")
                    head, parts = parts[:cut], parts[cut + 1:]
                    starts.append(len(tokens))
                    lines_of.append(number)
                    tokens.extend(head)
                    self.statement(parse, section, tokens, starts, lines_of)
                    count += 1
                    tokens, starts, lines_of = [], [], []
                else:
                    starts.append(len(tokens))
                    lines_of.append(number)
                    tokens.extend(parts)
                    parts = []
        if count != declared:
            raise Refusal(f"{self.path}:{number}: {section} declares {declared} statements, {count} read")
        self.statements[section] = count
        return number

    def statement(self, parse, section, tokens, starts, lines_of):
        if not tokens or tokens[0] != "-" or len(tokens) < 2:
            raise Refusal(f"{self.path}:{lines_of[0] if lines_of else '?'}: {section} statement not understood")
        try:
            parse(tokens)
        except StatementError as error:
            line = lines_of[max(0, bisect_right(starts, error.index) - 1)]
            raise Refusal(f"{self.path}:{line}: {section} {tokens[1]}: {error.message}")
        except (ValueError, IndexError, KeyError) as error:
            raise Refusal(f"{self.path}:{lines_of[0]}: {section} {tokens[1]}: statement not understood ({error})")

    def add_owner(self, kind, name, items):
        owners = self.owners[kind]
        if name in owners:
            owners[name].extend(items)
        else:
            owners[name] = items

    # --------------------------------------------------------------------------
    # Via definitions and rules
    # --------------------------------------------------------------------------

    def parse_via(self, tokens):
        name = tokens[1]
        params = {}
        shapes = []
        index = 2
        try:
            while index < len(tokens):
                if tokens[index] != "+":
                    raise StatementError(index, f"unexpected {tokens[index]}")
                word = tokens[index + 1]
                index += 2
                if word == "VIARULE":
                    params[word] = tokens[index]
                    index += 1
                elif word == "LAYERS":
                    params[word] = tuple(tokens[index:index + 3])
                    index += 3
                elif word in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                    params[word] = (int(tokens[index]), int(tokens[index + 1]))
                    index += 2
                elif word in ("ENCLOSURE", "OFFSET"):
                    params[word] = tuple(int(value) for value in tokens[index:index + 4])
                    index += 4
                elif word in ("RECT", "POLYGON"):
                    layer = tokens[index]
                    self.known_layer(layer, index)
                    index, mask = self.optional_mask(tokens, index + 1)
                    index, points = self.points(tokens, index)
                    item = self.shape_item(word, layer, mask, points, index)
                    shapes.append((layer, mask, item[0], item[3:] if item[0] == "R" else item[3]))
                else:
                    raise StatementError(index - 1, f"via keyword {word} not understood")
        except IndexError:
            raise StatementError(index, "statement ends early")
        if params:
            missing = {"CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"} - set(params)
            if missing:
                raise StatementError(2, f"generated via lacks {', '.join(sorted(missing))}")
            shapes.extend(generated_via(params, lambda layer: self.known_layer(layer, 2)))
        if not shapes:
            raise StatementError(2, "via has no shapes")
        self.vias[name] = Via(name, shapes, self.tech)

    def parse_rule(self, tokens):
        name = tokens[1]
        widths = {}
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise StatementError(index, f"unexpected {tokens[index]}")
            word = tokens[index + 1]
            index += 2
            if word == "LAYER":
                layer = tokens[index]
                self.known_layer(layer, index)
                index += 1
                while index < len(tokens) and tokens[index] != "+":
                    key, value = tokens[index], int(tokens[index + 1])
                    if key == "WIDTH":
                        widths[layer] = value
                    elif key == "WIREEXT" and value != 0:
                        raise StatementError(index, "WIREEXT changes wire ends and is not supported")
                    elif key not in ("DIAGWIDTH", "SPACING", "WIREEXT"):
                        raise StatementError(index, f"rule keyword {key} not understood")
                    index += 2
            elif word == "HARDSPACING":
                continue
            elif word in ("VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                raise StatementError(index - 1, f"rule keyword {word} not understood")
        self.rules[name] = widths

    def known_layer(self, layer, index):
        if layer not in self.tech.layers:
            raise StatementError(index, f"layer {layer} is not in the LEF")

    # --------------------------------------------------------------------------
    # Wiring
    # --------------------------------------------------------------------------

    def wiring(self, tokens, index, items, special, rule):
        """Reads one wire from its layer name; returns the index of the token after it."""
        layers = self.tech.layers
        counts = self.counts
        end = len(tokens)
        try:
            while True:
                layer = tokens[index]
                if layers.get(layer) != "ROUTING":
                    raise StatementError(index, f"{layer} is not a routing layer")
                index += 1
                mask = 0
                if special:
                    width = int(tokens[index])
                    index += 1
                    while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        if tokens[index + 1] == "STYLE":
                            raise StatementError(index, "STYLE wire ends are not supported")
                        if tokens[index + 1] == "MASK":
                            mask = int(tokens[index + 2])
                        elif tokens[index + 2] not in SHAPE_TYPES:
                            raise StatementError(index + 2, f"shape type {tokens[index + 2]} not understood")
                        index += 3
                else:
                    path_rule = rule
                    while tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                        word = tokens[index]
                        if word == "TAPER":
                            path_rule = None
                            index += 1
                        elif word == "TAPERRULE":
                            path_rule = self.rules.get(tokens[index + 1])
                            if path_rule is None:
                                raise StatementError(index, f"rule {tokens[index + 1]} is not defined")
                            index += 2
                        elif word == "STYLE":
                            raise StatementError(index, "STYLE wire ends are not supported")
                        else:
                            mask = int(tokens[index + 1])
                            index += 2
                    width = path_rule.get(layer) or self.width[layer] if path_rule else self.width[layer]
                if tokens[index] != "(":
                    raise StatementError(index, f"wire on {layer} has no starting point")
                x = y = 0
                have = False
                previous_ext = None
                while index < end:
                    token = tokens[index]
                    if token == "(":
                        word = tokens[index + 1]
                        nx = x if word == "*" else int(word)
                        word = tokens[index + 2]
                        ny = y if word == "*" else int(word)
                        if tokens[index + 3] == ")":
                            ext = None
                            index += 4
                        else:
                            ext = int(tokens[index + 3])
                            if tokens[index + 4] != ")":
                                raise StatementError(index, "point not understood")
                            index += 5
                        # Regular wires run half their width past each end unless the point gives an
                        # extension, special wires end flush with their points
                        if have:
                            if special:
                                e1 = 0 if previous_ext is None else 2 * previous_ext
                                e2 = 0 if ext is None else 2 * ext
                            else:
                                e1 = width if previous_ext is None else 2 * previous_ext
                                e2 = width if ext is None else 2 * ext
                            if (nx, ny) < (x, y):
                                items.append(("W", layer, mask, nx, ny, x, y, width, e2, e1))
                            else:
                                items.append(("W", layer, mask, x, y, nx, ny, width, e1, e2))
                            counts[layer] += 1
                            mask = 0
                        x, y, previous_ext, have = nx, ny, ext, True
                    elif token == "RECT":
                        if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                            raise StatementError(index, "RECT not understood")
                        x1 = 2 * (x + int(tokens[index + 2]))
                        y1 = 2 * (y + int(tokens[index + 3]))
                        x2 = 2 * (x + int(tokens[index + 4]))
                        y2 = 2 * (y + int(tokens[index + 5]))
                        items.append(("R", layer, mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                        counts[layer] += 1
                        mask = 0
                        index += 7
                    elif token == "MASK":
                        mask = int(tokens[index + 1])
                        index += 2
                    elif token == "VIRTUAL":
                        if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                            raise StatementError(index, "VIRTUAL point not understood")
                        word = tokens[index + 2]
                        x = x if word == "*" else int(word)
                        word = tokens[index + 3]
                        y = y if word == "*" else int(word)
                        previous_ext = None
                        index += 5
                    elif token == "NEW" or token == "+":
                        break
                    else:
                        via = self.via(token)
                        if via is None:
                            raise StatementError(index, f"{token} is neither a via nor a routing keyword")
                        if not have:
                            raise StatementError(index, f"via {token} has no point")
                        index += 1
                        orient = "N"
                        if index < end and tokens[index] in ORIENTS:
                            orient = tokens[index]
                            index += 1
                        if special and index < end and tokens[index] == "DO":
                            if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                                raise StatementError(index, "via array not understood")
                            nx_count, ny_count = int(tokens[index + 1]), int(tokens[index + 3])
                            step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                            index += 7
                            for column in range(nx_count):
                                for row in range(ny_count):
                                    items.append(("V", token, x + column * step_x, y + row * step_y, orient, mask))
                                    for via_layer, number in via.count_items:
                                        counts[via_layer] += number
                        else:
                            items.append(("V", token, x, y, orient, mask))
                            for via_layer, number in via.count_items:
                                counts[via_layer] += number
                        mask = 0
                        other = via.other(layer)
                        if other is None:
                            raise StatementError(index - 1, f"via {token} does not reach {layer}")
                        layer = other
                        previous_ext = None
                        if not special:
                            width = path_rule.get(layer) or self.width[layer] if path_rule else self.width[layer]
                if index < end and tokens[index] == "NEW":
                    index += 1
                    continue
                return index
        except IndexError:
            raise StatementError(min(index, end - 1), "wire ends early")
        except ValueError as error:
            raise StatementError(min(index, end - 1), f"number not understood ({error})")

    def skip_connections(self, tokens, index):
        if tokens[1] in ("(", ")", "+"):
            raise StatementError(1, "net has no name")
        depth = 0
        end = len(tokens)
        while index < end:
            token = tokens[index]
            if token == "(":
                depth += 1
                if depth > 1:
                    raise StatementError(index, "connection not understood")
            elif token == ")":
                depth -= 1
                if depth < 0:
                    raise StatementError(index, "connection not understood")
            elif token == "+" and depth == 0:
                break
            elif depth == 0 and token != "MUSTJOIN":
                raise StatementError(index, f"unexpected {token}")
            index += 1
        if depth:
            raise StatementError(index - 1, "connection not closed")
        return index

    def skip_option(self, tokens, index, count):
        end = len(tokens)
        if count is None:
            start = index
            while index < end and tokens[index] != "+":
                index += 1
            values = tokens[start:index]
            if not values or len(values) % 2 or "(" in values or ")" in values:
                raise StatementError(start, "PROPERTY values not understood")
            return index
        start = index
        index += count
        if index < end and tokens[index] in OPTION_TAILS:
            index += 1 + OPTION_TAILS[tokens[index]]
        if {"(", ")", "+"} & set(tokens[start:index]):
            raise StatementError(start, "option value not understood")
        if index > end or index < end and tokens[index] != "+":
            raise StatementError(min(index, end - 1), f"unexpected {tokens[min(index, end - 1)]}")
        return index

    def parse_net(self, tokens):
        name = tokens[1]
        items = []
        rule = None
        if "NONDEFAULTRULE" in tokens:
            where = tokens.index("NONDEFAULTRULE")
            if tokens[where - 1] == "+":
                rule = self.rules.get(tokens[where + 1])
                if rule is None:
                    raise StatementError(where, f"rule {tokens[where + 1]} is not defined")
        index = self.skip_connections(tokens, 2)
        end = len(tokens)
        while index < end:
            if tokens[index] != "+":
                raise StatementError(index, f"unexpected {tokens[index]}")
            word = tokens[index + 1]
            if word in WIRING:
                index = self.wiring(tokens, index + 2, items, False, rule)
            elif word in NET_OPTIONS:
                index = self.skip_option(tokens, index + 2, NET_OPTIONS[word])
            else:
                raise StatementError(index + 1, f"net keyword {word} not understood")
        self.add_owner("net", name, items)

    def parse_special(self, tokens):
        name = tokens[1]
        items = []
        index = self.skip_connections(tokens, 2)
        end = len(tokens)
        while index < end:
            if tokens[index] != "+":
                raise StatementError(index, f"unexpected {tokens[index]}")
            word = tokens[index + 1]
            if word in WIRING:
                index = self.wiring(tokens, index + 2, items, True, None)
            elif word == "SHIELD":
                index = self.wiring(tokens, index + 3, items, True, None)
            elif word in ("RECT", "POLYGON"):
                layer = tokens[index + 2]
                self.known_layer(layer, index + 2)
                index, mask = self.optional_mask(tokens, index + 3)
                index, points = self.points(tokens, index)
                items.append(self.shape_item(word, layer, mask, points, index))
                self.counts[layer] += 1
            elif word == "VIA":
                via_name = tokens[index + 2]
                via = self.via(via_name)
                if via is None:
                    raise StatementError(index + 2, f"via {via_name} is not defined")
                index, mask = self.optional_mask(tokens, index + 3)
                orient = "N"
                if tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                index, points = self.points(tokens, index)
                for px, py in points:
                    items.append(("V", via_name, px // 2, py // 2, orient, mask))
                    for via_layer, number in via.count_items:
                        self.counts[via_layer] += number
            elif word in SPECIAL_OPTIONS:
                index = self.skip_option(tokens, index + 2, SPECIAL_OPTIONS[word])
            else:
                raise StatementError(index + 1, f"special net keyword {word} not understood")
        self.add_owner("special", name, items)

    def optional_mask(self, tokens, index):
        if index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] == "MASK":
            return index + 3, int(tokens[index + 2])
        return index, 0

    def points(self, tokens, index):
        points = []
        end = len(tokens)
        while index < end and tokens[index] == "(":
            if tokens[index + 3] != ")":
                raise StatementError(index, "point not understood")
            points.append((2 * int(tokens[index + 1]), 2 * int(tokens[index + 2])))
            index += 4
        return index, points

    def shape_item(self, word, layer, mask, points, index):
        if word == "RECT" and len(points) == 2:
            (x1, y1), (x2, y2) = points
            return ("R", layer, mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        if word == "POLYGON" and len(points) >= 3:
            return ("P", layer, mask, canonical_polygon(points))
        raise StatementError(index, f"{word} with {len(points)} points")

    # --------------------------------------------------------------------------
    # Pins and fill
    # --------------------------------------------------------------------------

    def parse_pin(self, tokens):
        name = tokens[1]
        items = []
        port = []
        place = None
        index = 2
        end = len(tokens)
        while index < end:
            if tokens[index] != "+":
                raise StatementError(index, f"unexpected {tokens[index]}")
            word = tokens[index + 1]
            index += 2
            if word == "NET":
                index += 1
            elif word == "PORT":
                self.place_port(port, place, items)
                port, place = [], None
            elif word in ("LAYER", "POLYGON"):
                layer = tokens[index]
                self.known_layer(layer, index)
                index += 1
                mask = 0
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    if tokens[index] == "MASK":
                        mask = int(tokens[index + 1])
                    index += 2
                index, points = self.points(tokens, index)
                port.append(self.shape_item("RECT" if word == "LAYER" else word, layer, mask, points, index))
            elif word == "VIA":
                via_name = tokens[index]
                if self.via(via_name) is None:
                    raise StatementError(index, f"via {via_name} is not defined")
                index += 1
                mask = 0
                if tokens[index] == "MASK":
                    mask = int(tokens[index + 1])
                    index += 2
                index, points = self.points(tokens, index)
                if len(points) != 1:
                    raise StatementError(index, "pin via needs one point")
                port.append(("V", via_name, points[0][0] // 2, points[0][1] // 2, "N", mask))
            elif word in ("PLACED", "FIXED", "COVER"):
                if tokens[index] != "(" or tokens[index + 3] != ")" or tokens[index + 4] not in ORIENTS:
                    raise StatementError(index, "pin placement not understood")
                place = (int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 4])
                index += 5
            elif word in PIN_OPTIONS:
                index = self.skip_option(tokens, index, PIN_OPTIONS[word])
            else:
                raise StatementError(index - 1, f"pin keyword {word} not understood")
        self.place_port(port, place, items)
        self.add_owner("pin", name, items)

    def place_port(self, port, place, items):
        if not port or place is None:
            return
        px, py, orient = place
        transform = TRANSFORMS[orient]
        for item in port:
            if item[0] == "V":
                dx, dy = transform(item[2], item[3])
                items.append(("V", item[1], px + dx, py + dy, orient, item[5]))
                for via_layer, number in self.via(item[1]).count_items:
                    self.counts[via_layer] += number
            elif item[0] == "R":
                x1, y1 = transform(item[3], item[4])
                x2, y2 = transform(item[5], item[6])
                items.append(("R", item[1], item[2], min(x1, x2) + 2 * px, min(y1, y2) + 2 * py,
                              max(x1, x2) + 2 * px, max(y1, y2) + 2 * py))
                self.counts[item[1]] += 1
            else:
                points = [transform(x, y) for x, y in item[3]]
                items.append(("P", item[1], item[2],
                              canonical_polygon([(x + 2 * px, y + 2 * py) for x, y in points])))
                self.counts[item[1]] += 1

    def parse_fill(self, tokens):
        items = []
        word = tokens[1]
        if word == "LAYER":
            layer = tokens[2]
            self.known_layer(layer, 2)
            index, mask = self.optional_mask(tokens, 3)
            if index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] == "OPC":
                index += 2
            end = len(tokens)
            while index < end:
                shape = tokens[index]
                if shape not in ("RECT", "POLYGON"):
                    raise StatementError(index, f"fill keyword {shape} not understood")
                index, points = self.points(tokens, index + 1)
                items.append(self.shape_item(shape, layer, mask, points, index))
                self.counts[layer] += 1
                self.fill_shapes += 1
        elif word == "VIA":
            via_name = tokens[2]
            via = self.via(via_name)
            if via is None:
                raise StatementError(2, f"via {via_name} is not defined")
            index, mask = self.optional_mask(tokens, 3)
            if index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] == "OPC":
                index += 2
            index, points = self.points(tokens, index)
            if index != len(tokens) or not points:
                raise StatementError(index, "fill via not understood")
            for px, py in points:
                items.append(("V", via_name, px // 2, py // 2, "N", mask))
                for via_layer, number in via.count_items:
                    self.counts[via_layer] += number
                    self.fill_shapes += number
        else:
            raise StatementError(1, f"fill keyword {word} not understood")
        self.add_owner("fill", "fill", items)


def canonical_polygon(points):
    points = list(points)
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    best = None
    for sequence in (points, points[::-1]):
        start = sequence.index(min(sequence))
        rotated = tuple(sequence[start:] + sequence[:start])
        if best is None or rotated < best:
            best = rotated
    return best


# ------------------------------------------------------------------------------
# Shapes of items
# ------------------------------------------------------------------------------

def expand(item, layout, shapes):
    kind = item[0]
    if kind == "W":
        _, layer, mask, x1, y1, x2, y2, width, e1, e2 = item
        if y1 == y2:
            shapes[(layer, 2 * x1 - e1, 2 * y1 - width, 2 * x2 + e2, 2 * y1 + width, mask)] += 1
        elif x1 == x2:
            shapes[(layer, 2 * x1 - width, 2 * y1 - e1, 2 * x1 + width, 2 * y2 + e2, mask)] += 1
        else:
            shapes[(layer, "diagonal", x1, y1, x2, y2, width, e1, e2, mask)] += 1
    elif kind == "R":
        shapes[(item[1], item[3], item[4], item[5], item[6], item[2])] += 1
    elif kind == "P":
        shapes[(item[1], "polygon", item[3], item[2])] += 1
    else:
        _, name, x, y, orient, via_mask = item
        via = layout.vias[name]
        transform = TRANSFORMS[orient]
        ox, oy = 2 * x, 2 * y
        digits = None
        if via_mask:
            digits = f"{via_mask:03d}"
        for layer, mask, shape_kind, data in via.shapes:
            if digits:
                role = 0 if layer == via.top else 2 if layer == via.bottom else 1
                mask = int(digits[role]) or mask
            if shape_kind == "R":
                ax, ay = transform(data[0], data[1])
                bx, by = transform(data[2], data[3])
                shapes[(layer, min(ax, bx) + ox, min(ay, by) + oy, max(ax, bx) + ox, max(ay, by) + oy, mask)] += 1
            else:
                points = [transform(px, py) for px, py in data]
                shapes[(layer, "polygon", canonical_polygon([(px + ox, py + oy) for px, py in points]), mask)] += 1


def wire_length(items):
    total = 0.0
    for item in items.elements():
        if item[0] == "W":
            _, _, _, x1, y1, x2, y2 = item[:7]
            total += math.hypot(x2 - x1, y2 - y1)
    return total


# ------------------------------------------------------------------------------
# Comparison and report
# ------------------------------------------------------------------------------

def redefined_vias(before, after):
    return sorted(name for name in set(before.vias) & set(after.vias)
                  if before.vias[name].shapes != after.vias[name].shapes)


def compare(before, after, redefined):
    removed_shapes = Counter()
    added_shapes = Counter()
    grid_changes = Counter()
    changed = []
    redefined = set(redefined)

    def uses_redefined(items):
        return any(item[0] == "V" and item[1] in redefined for item in items)

    for kind in ("net", "special", "pin", "fill"):
        old_owners = before.owners[kind]
        new_owners = after.owners[kind]
        for name in sorted(set(old_owners) | set(new_owners)):
            old_items = old_owners.get(name, [])
            new_items = new_owners.get(name, [])
            # Equal via items are not equal shapes when the two layouts define the via differently
            expand_all = bool(redefined) and (uses_redefined(old_items) or uses_redefined(new_items))
            if old_items == new_items and not expand_all:
                continue
            old_count = Counter(old_items)
            new_count = Counter(new_items)
            if expand_all:
                gone, new = old_count, new_count
            elif old_count == new_count:
                continue
            else:
                gone = old_count - new_count
                new = new_count - old_count
            gone_shapes = Counter()
            new_shapes = Counter()
            for item in gone:
                for _ in range(gone[item]):
                    expand(item, before, gone_shapes)
            for item in new:
                for _ in range(new[item]):
                    expand(item, after, new_shapes)
            net_gone = gone_shapes - new_shapes
            net_new = new_shapes - gone_shapes
            if not net_gone and not net_new:
                continue
            removed_shapes.update(net_gone)
            added_shapes.update(net_new)
            layers = Counter()
            for shape, number in list(net_gone.items()) + list(net_new.items()):
                layers[shape[0]] += number
            if kind == "special":
                grid_changes.update(layers)
            changed.append((kind, name, sum(net_gone.values()), sum(net_new.values()),
                            wire_length(new_count - old_count) / after.dbu, layers))
    removed = removed_shapes - added_shapes
    added = added_shapes - removed_shapes
    per_layer_removed = Counter()
    per_layer_added = Counter()
    for shape, number in removed.items():
        per_layer_removed[shape[0]] += number
    for shape, number in added.items():
        per_layer_added[shape[0]] += number
    return per_layer_removed, per_layer_added, grid_changes, changed


def grid_layers(layout):
    layers = set()
    for items in layout.owners["special"].values():
        for item in items:
            if item[0] == "V":
                layers.update(layout.vias[item[1]].counts)
            else:
                layers.add(item[1])
    return layers


def report(args, tech, before, after, held):
    redefined = redefined_vias(before, after)
    removed, added, grid_changes, changed = compare(before, after, redefined)
    grid = grid_layers(before)
    stack = [layer for layer, kind in tech.layers.items() if kind in ("ROUTING", "CUT")]
    used = set(before.counts) | set(after.counts)
    stack += sorted(used - set(stack), key=tech.order.get)
    lines = [
        "Mask changes between two layouts",
        "",
        f"Before: {args.before}",
        f"After:  {args.after}",
        f"Read:   {before.statements['NETS']} / {after.statements['NETS']} nets, "
        f"{before.statements['SPECIALNETS']} / {after.statements['SPECIALNETS']} special nets, "
        f"{before.statements['PINS']} / {after.statements['PINS']} pins, "
        f"{before.statements['FILLS']} / {after.statements['FILLS']} fill statements",
        "",
        f"{'Layer':<12}{'Role':<8}{'Before':>10}{'After':>10}{'Removed':>10}{'Added':>10}{'Grid changed':>14}",
    ]
    totals = [0, 0, 0, 0, 0]
    for layer in stack:
        row = [before.counts[layer], after.counts[layer], removed[layer], added[layer], grid_changes[layer]]
        totals = [total + value for total, value in zip(totals, row)]
        role = "grid" if layer in grid else "signal"
        lines.append(f"{layer:<12}{role:<8}{row[0]:>10}{row[1]:>10}{row[2]:>10}{row[3]:>10}{row[4]:>14}")
    lines.append(f"{'Total':<20}{totals[0]:>10}{totals[1]:>10}{totals[2]:>10}{totals[3]:>10}{totals[4]:>14}")
    lines.append("")
    lines.append("Grid layers hold special-net shapes in the before layout. Grid changed counts the special nets' "
                 "shapes removed or added.")
    changed_layers = [layer for layer in stack if removed[layer] or added[layer]]
    lines.append(f"Changed layers: {', '.join(changed_layers) if changed_layers else 'none'}")
    lines.append(f"Fill shapes: {before.fill_shapes} before, {after.fill_shapes} after")
    if redefined:
        lines.append(f"Vias defined differently in the two layouts: {', '.join(redefined)}")
    failures = [layer for layer in held if removed[layer] or added[layer]]
    if held:
        for layer in held:
            verdict = "FAIL" if layer in failures else "PASS"
            lines.append(f"{verdict} hold {layer}: {removed[layer]} removed, {added[layer]} added")
    lines.append("")
    limit = args.limit
    lines.append(f"Nets with changed shapes: {len(changed)}"
                 + (f", first {limit} listed" if len(changed) > limit else ""))
    if changed:
        lines.append("")
        width = max(12, min(60, max(len(entry[1]) for entry in changed[:limit]) + 2))
        lines.append(f"{'Name':<{width}}{'Kind':<9}{'Removed':>8}{'Added':>8}{'Added wire um':>15}  Layers")
        for kind, name, gone, new, length, layers in changed[:limit]:
            layer_list = ",".join(sorted(layers, key=tech.order.get))
            lines.append(f"{name:<{width}}{kind:<9}{gone:>8}{new:>8}{length:>15.2f}  {layer_list}")
        if len(changed) > limit:
            lines.append(f"... {len(changed) - limit} more not listed")
    return "\n".join(lines) + "\n", failures


def main():
    parser = argparse.ArgumentParser(description="Routing and cut masks changed between two layouts")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--hold", default="", help="comma list of layers that must not change")
    parser.add_argument("--out")
    parser.add_argument("--limit", type=int, default=200, help="nets listed at most")
    args = parser.parse_args()
    try:
        tech = Technology(args.tech_lef)
        held = [layer for layer in args.hold.split(",") if layer]
        for layer in held:
            if layer not in tech.layers:
                raise Refusal(f"held layer {layer} is not in the LEF")
        before = Layout(args.before, tech)
        after = Layout(args.after, tech)
        if before.dbu != after.dbu:
            raise Refusal(f"database units differ: {before.dbu} and {after.dbu}")
        text, failures = report(args, tech, before, after, held)
        if args.out:
            try:
                with open(args.out, "w") as stream:
                    stream.write(text)
            except OSError as error:
                raise Refusal(f"{args.out}: {error}")
    except Refusal as refusal:
        print(f"mask_diff: {refusal}", file=sys.stderr)
        return 2
    except Exception:
        # A crash must not look like a held-layer failure, which is status 1
        traceback.print_exc()
        print("mask_diff: internal error, no report", file=sys.stderr)
        return 2
    sys.stdout.write(text)
    if failures:
        print(f"mask_diff: held layer changed: {', '.join(failures)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
