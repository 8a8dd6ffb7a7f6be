#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path


class Unreadable(Exception):
    pass


def tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace(";", " ; ").split()


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = tokens(path)
        self.index = 0

    def next(self):
        if self.index >= len(self.words):
            raise Unreadable(f"{self.path} ends inside a section")
        word = self.words[self.index]
        self.index += 1
        return word

    def statement(self, first):
        words = [first]
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)


def number(word, where):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise Unreadable(f"{where}: {word} is no number") from None


def read_port(reader, pin, shapes):
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return
        words = reader.statement(word)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON", "VIA"):
            if layer is None and words[0] != "VIA":
                raise Unreadable(f"pin {pin}: a {words[0]} without a layer")
            values = [value for value in words[1:] if value not in ("(", ")")]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if words[0] == "RECT":
                if len(values) != 4:
                    raise Unreadable(f"pin {pin}: RECT with {len(values)} values")
                x1, y1, x2, y2 = (number(value, f"pin {pin}") for value in values)
                shapes.append((layer, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                shapes.append((layer or "", words[0], tuple(values)))


def read_pin(reader, name):
    pin = {"DIRECTION": None, "USE": None, "shapes": [], "ports": 0}
    while True:
        word = reader.next()
        if word == "END":
            end = reader.next()
            if end != name:
                raise Unreadable(f"pin {name} ends as {end}")
            break
        if word == "PORT":
            pin["ports"] += 1
            read_port(reader, name, pin["shapes"])
            continue
        words = reader.statement(word)
        if words[0] in ("DIRECTION", "USE"):
            pin[words[0]] = " ".join(words[1:])
    for key in ("DIRECTION", "USE"):
        if pin[key] is None:
            raise Unreadable(f"pin {name} has no {key}")
    if not pin["ports"] or not pin["shapes"]:
        raise Unreadable(f"pin {name} has no port shape")
    pin["shapes"].sort()
    return pin


def skip_block(reader, name):
    while not (reader.next() == "END" and reader.words[reader.index:reader.index + 1] == [name]):
        pass
    reader.next()


def read_macro(path, wanted):
    """Outline and pins of one macro of a LEF."""
    reader = Reader(path)
    while reader.index < len(reader.words):
        word = reader.next()
        if word == "MACRO":
            name = reader.next()
            if name == wanted:
                break
            skip_block(reader, name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA", "VIARULE", "SPACING"):
            skip_block(reader, reader.next() if word in ("SITE", "LAYER", "VIA", "VIARULE") else word)
        elif word == "END":
            reader.next()
        else:
            reader.statement(word)
    else:
        raise Unreadable(f"{path} has no macro {wanted}")

    macro = {"FOREIGN": None, "CLASS": None, "ORIGIN": None, "SIZE": None, "pins": {}}
    while True:
        word = reader.next()
        if word == "END":
            end = reader.next()
            if end != wanted:
                raise Unreadable(f"macro {wanted} ends as {end}")
            break
        if word == "PIN":
            name = reader.next()
            if name in macro["pins"]:
                raise Unreadable(f"pin {name} appears twice")
            macro["pins"][name] = read_pin(reader, name)
        elif word == "OBS":
            while reader.next() != "END":
                reader.statement(reader.words[reader.index - 1])
        else:
            words = reader.statement(word)
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise Unreadable(f"macro {wanted}: unreadable SIZE")
                macro["SIZE"] = (number(words[1], "SIZE"), number(words[3], "SIZE"))
            elif words[0] == "ORIGIN":
                macro["ORIGIN"] = tuple(number(value, "ORIGIN") for value in words[1:3])
            elif words[0] == "FOREIGN":
                macro["FOREIGN"] = (words[1],) + tuple(number(value, "FOREIGN") for value in words[2:4]) \
                    + tuple(words[4:])
            elif words[0] == "CLASS":
                macro["CLASS"] = tuple(words[1:])
    for key in ("FOREIGN", "CLASS", "SIZE"):
        if macro[key] is None:
            raise Unreadable(f"macro {wanted} in {path} has no {key}")
    if not macro["pins"]:
        raise Unreadable(f"macro {wanted} in {path} has no pins")
    # LEF takes a missing origin as 0 0
    if macro["ORIGIN"] is None:
        macro["ORIGIN"] = (Decimal(0), Decimal(0))
    return macro


def shown(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(str(value) for value in values)}"


def compare(base, other):
    differences = []
    for key in ("FOREIGN", "CLASS", "ORIGIN", "SIZE"):
        if base[key] != other[key]:
            differences.append(f"{key}: base {' '.join(map(str, base[key]))}, "
                               f"grade {' '.join(map(str, other[key]))}")
    for name in sorted(set(base["pins"]) - set(other["pins"])):
        differences.append(f"pin {name} is missing from the grade")
    for name in sorted(set(other["pins"]) - set(base["pins"])):
        differences.append(f"pin {name} is only in the grade")
    for name in sorted(set(base["pins"]) & set(other["pins"])):
        ours, theirs = base["pins"][name], other["pins"][name]
        for key in ("DIRECTION", "USE"):
            if ours[key] != theirs[key]:
                differences.append(f"pin {name} {key}: base {ours[key]}, grade {theirs[key]}")
        if ours["shapes"] != theirs["shapes"]:
            only_base = [shown(shape) for shape in ours["shapes"] if shape not in theirs["shapes"]]
            only_grade = [shown(shape) for shape in theirs["shapes"] if shape not in ours["shapes"]]
            differences.append(f"pin {name} shapes: base has {only_base[:3] or 'the same set'}, "
                               f"grade has {only_grade[:3] or 'the same set'}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's committed abstract")
    parser.add_argument("--grade", required=True, help="the abstract compared with it")
    parser.add_argument("--macro", default="cyllene_des")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"base {args.base}, grade {args.grade}"]
    try:
        base = read_macro(args.base, args.macro)
        other = read_macro(args.grade, args.macro)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        lines.append(f"FAIL unreadable: {error}")
    else:
        shapes = sum(len(pin["shapes"]) for pin in base["pins"].values())
        lines.append(f"base: SIZE {base['SIZE'][0]} BY {base['SIZE'][1]}, ORIGIN {base['ORIGIN'][0]} "
                     f"{base['ORIGIN'][1]}, {len(base['pins'])} pins, {shapes} shapes")
        differences = compare(base, other)
        lines += [f"FAIL {difference}" for difference in differences]
        if not differences:
            lines.append("the grade's abstract has the base's outline and pins")

    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    if len(lines) > 40:
        print(f"... {len(lines) - 40} more lines in {args.report}")
    sys.exit(1 if any(line.startswith("FAIL") for line in lines) else 0)


if __name__ == "__main__":
    main()
