"""Readers for DEF, LEF and Verilog netlists, shared by the project's layout checks."""

import re
import sys
from pathlib import Path


REPOSITORY = Path(__file__).resolve().parent.parent
PENDING = REPOSITORY / "signoff" / "pending"
UTILIZATION_TARGET = 64.0


class LayoutError(Exception):
    pass


def tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"#[^\n]*", "", text)
    return text.split()


class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_layers = set()
        self.net_layers = set()
        self._parse(tokens(path))
        if self.units is None or self.die is None:
            raise LayoutError(f"{path}: no UNITS or DIEAREA")

    def _parse(self, words):
        i = 0
        n = len(words)
        while i < n:
            word = words[i]
            if word == "UNITS":
                self.units = int(words[i + 3])
                i += 5
            elif word == "DIEAREA":
                numbers = []
                j = i + 1
                while words[j] != ";":
                    if words[j] not in "()":
                        numbers.append(int(words[j]))
                    j += 1
                xs, ys = numbers[0::2], numbers[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
                i = j + 1
            elif word == "ROW":
                j = words.index(";", i)
                row = words[i:j]
                x, y = int(row[3]), int(row[4])
                count_x = int(row[row.index("DO") + 1]) if "DO" in row else 1
                step_x = int(row[row.index("STEP") + 1]) if "STEP" in row else 0
                self.rows.append((row[2], x, y, count_x, step_x))
                i = j + 1
            elif word == "COMPONENTS" and words[i + 2] == ";":
                i = self._components(words, i + 3)
            elif word == "PINS" and words[i + 2] == ";":
                i = self._pins(words, i + 3)
            elif word == "BLOCKAGES" and words[i + 2] == ";":
                i = self._blockages(words, i + 3)
            elif word == "SPECIALNETS" and words[i + 2] == ";":
                i = self._nets(words, i + 3, special=True)
            elif word == "NETS" and words[i + 2] == ";":
                i = self._nets(words, i + 3, special=False)
            else:
                i += 1

    def _statements(self, words, i, section):
        while True:
            if words[i] == "END" and words[i + 1] == section:
                return i + 2, None
            if words[i] != "-":
                raise LayoutError(f"{self.path}: unexpected '{words[i]}' in {section}")
            j = i + 1
            while words[j] != ";":
                j += 1
            return j + 1, words[i + 1:j]

    def _components(self, words, i):
        while True:
            i, body = self._statements(words, i, "COMPONENTS")
            if body is None:
                return i
            name, master = body[0], body[1]
            status, x, y, orient = None, None, None, None
            for key in ("PLACED", "FIXED", "COVER"):
                if "+" in body and key in body:
                    k = body.index(key)
                    status = key
                    x, y, orient = int(body[k + 2]), int(body[k + 3]), body[k + 5]
            if "UNPLACED" in body:
                status = "UNPLACED"
            self.components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}

    def _pins(self, words, i):
        while True:
            i, body = self._statements(words, i, "PINS")
            if body is None:
                return i
            pin = {"name": body[0], "layers": [], "x": None, "y": None, "use": None}
            for k, word in enumerate(body):
                if word == "LAYER":
                    pin["layers"].append(body[k + 1])
                elif word in ("PLACED", "FIXED"):
                    pin["x"], pin["y"] = int(body[k + 2]), int(body[k + 3])
                elif word == "USE":
                    pin["use"] = body[k + 1]
            self.pins[body[0]] = pin

    def _blockages(self, words, i):
        while True:
            i, body = self._statements(words, i, "BLOCKAGES")
            if body is None:
                return i
            kind = body[0]
            soft = "SOFT" in body
            partial = "PARTIAL" in body
            numbers = [int(w) for w in body if re.fullmatch(r"-?\d+", w)]
            layer = body[body.index("LAYER") + 1] if kind == "LAYER" else None
            for k in range(0, len(numbers) - 3, 4):
                x0, y0, x1, y1 = numbers[k:k + 4]
                self.blockages.append({"kind": kind, "layer": layer, "soft": soft, "partial": partial,
                                       "box": (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))})

    def _nets(self, words, i, special):
        section = "SPECIALNETS" if special else "NETS"
        while True:
            i, body = self._statements(words, i, section)
            if body is None:
                return i
            name = body[0]
            pins = []
            k = 1
            while k < len(body) and body[k] == "(":
                pins.append((body[k + 1], body[k + 2]))
                k = body.index(")", k) + 1
            layers = {body[m + 1] for m, word in enumerate(body[k:], k)
                      if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and m + 1 < len(body)}
            if special:
                self.special_layers |= layers
            else:
                self.net_layers |= layers
                self.nets[name] = pins

    def microns(self, value):
        return value / self.units

    def row_boxes(self, row_height):
        height = round(row_height * self.units)
        return [(x, y, x + count * step, y + height) for _, x, y, count, step in self.rows]

    def core(self, row_height):
        """The core in DEF units: whole sites and rows inside the die, inset on every side by the margin
        of the lowest, westmost row. A macro at the east or north core edge cuts the rows there, so the
        bounding box of the rows alone would be too small.
        """
        if not self.rows:
            raise LayoutError(f"{self.path}: no rows, so no core area")
        boxes = self.row_boxes(row_height)
        x0 = min(b[0] for b in boxes)
        y0 = min(b[1] for b in boxes)
        site = self.rows[0][4]
        height = round(row_height * self.units)
        width = (self.die[2] - self.die[0] - 2 * (x0 - self.die[0])) // site * site
        rows = (self.die[3] - self.die[1] - 2 * (y0 - self.die[1])) // height * height
        return (x0, y0, max(max(b[2] for b in boxes), x0 + width), max(max(b[3] for b in boxes), y0 + rows))


class Lef:
    def __init__(self, paths):
        self.macros = {}
        self.layers = []
        self.site_height = None
        for path in paths:
            self._parse(path)

    def _parse(self, path):
        words = tokens(path)
        i = 0
        while i < len(words):
            if words[i] == "PROPERTYDEFINITIONS":
                while not (words[i] == "END" and words[i + 1] == "PROPERTYDEFINITIONS"):
                    i += 1
                i += 2
            elif words[i] == "MACRO":
                name = words[i + 1]
                macro = {"class": None, "size": None, "pins": {}}
                pin = None
                j = i + 2
                while not (words[j] == "END" and words[j + 1] == name):
                    if words[j] == "PIN" and pin is None:
                        pin = words[j + 1]
                        macro["pins"][pin] = {"direction": None, "use": None}
                    elif pin is not None and words[j] in ("DIRECTION", "USE"):
                        macro["pins"][pin][words[j].lower()] = words[j + 1]
                    elif pin is not None and words[j] == "END" and words[j + 1] == pin:
                        pin = None
                    elif words[j] == "CLASS" and macro["class"] is None:
                        k = j + 1
                        parts = []
                        while words[k] != ";":
                            parts.append(words[k])
                            k += 1
                        macro["class"] = " ".join(parts)
                    elif words[j] == "SIZE" and macro["size"] is None:
                        macro["size"] = (float(words[j + 1]), float(words[j + 3]))
                    j += 1
                self.macros[name] = macro
                i = j + 2
            elif words[i] == "LAYER" and i + 3 < len(words) and words[i + 2] == "TYPE" and words[i + 3] == "ROUTING":
                self.layers.append(words[i + 1])
                i += 4
            elif words[i] == "SITE" and words[i + 1] == "asap7sc7p5t" and self.site_height is None:
                j = i
                while words[j] != "SIZE":
                    j += 1
                self.site_height = float(words[j + 3])
                i = j
            else:
                i += 1

    def center(self, component, units):
        """Centre of a placed component in database units, from its origin, size and orientation."""
        if component["master"] not in self.macros or self.macros[component["master"]]["size"] is None:
            raise LayoutError(f"no LEF size for {component['master']}")
        width, height = self.macros[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"] + width * units / 2, component["y"] + height * units / 2

    def area(self, master):
        if master not in self.macros or self.macros[master]["size"] is None:
            raise LayoutError(f"no LEF size for {master}")
        width, height = self.macros[master]["size"]
        return width * height


def netlist_cells(path):
    """Master of every instance in a flat structural Verilog netlist."""
    cells = {}
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    statement = ""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    for line in text.splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        statement += " " + line
        if not line.endswith(";"):
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in keywords:
            cells[match.group(2)] = match.group(1)
        elif statement.split()[0] not in keywords and not statement.strip().startswith("("):
            raise LayoutError(f"{path}: cannot read '{statement.strip()[:80]}'")
        statement = ""
    return cells


def platform_lefs(flow_home):
    lef_dir = Path(flow_home) / "platforms" / "asap7" / "lef"
    names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    names += ["fakeram_256x128.lef", "fakeram7_2048x39.lef"]
    return [lef_dir / name for name in names]


def shown(path):
    path = Path(path).resolve()
    return str(path.relative_to(REPOSITORY)) if path.is_relative_to(REPOSITORY) else str(path)


def pending_keys(path):
    """Project keys listed in a pending file, the first field of each line, and the reason when the
    file cannot be read. An unreadable file lists no key, so that its misses fail.
    """
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        return set(), getattr(error, "strerror", None) or str(error)
    return {line.split()[0] for line in lines if line.strip() and not line.startswith("#")}, None


def utilization_verdict(percent, pending, grade):
    """Whether a utilization passes against the target, and why. A miss passes only under the grade's
    own row (celle_ec_1500.utilization), never under another grade's.
    """
    target = f"{UTILIZATION_TARGET:g}% target"
    if percent >= UTILIZATION_TARGET:
        return True, f"at or above the {target}"
    keys, problem = pending_keys(pending)
    key = f"{grade}.utilization"
    if problem:
        return False, f"below the {target}, and {shown(pending)} cannot be read ({problem}), so the miss is not listed"
    if key not in keys:
        return False, f"below the {target} and {key} is not listed in {shown(pending)}"
    return True, f"below the {target}, a miss listed as {key} in {shown(pending)} that passes for that reason"


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)
