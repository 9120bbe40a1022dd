"""Full path reports of OpenSTA (report_checks -format full_clock_expanded), read back strictly."""
import pathlib
import re

POINT = re.compile(r"^\s*(?P<numbers>-?\d+\.\d+(?:\s+-?\d+\.\d+)*|\d+(?:\s+-?\d+\.\d+)+)\s+(?P<edge>[\^v])\s+"
                   r"(?P<pin>\S+)(?:\s+\((?P<cell>[^)]+)\))?$")
LABEL = re.compile(r"^\s*(?:-?\d+\.\d+\s+)*(?:[\^v]\s+)?(?P<label>clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                   r"clock network delay \((?:propagated|ideal)\)|data arrival time|data required time|clock uncertainty|"
                   r"clock reconvergence pessimism|library (?:setup|hold|recovery|removal) time|input external delay|"
                   r"output external delay|max_delay|min_delay|time borrowed from endpoint|time given to startpoint|"
                   r"slack \((?:MET|VIOLATED)\)|clock gating (?:setup|hold) time)$")
QUIET = re.compile(r"^\s*$|^-+$|^\s*Fanout\s+Cap\s+Slew|^Path (?:Group|Type):|^\s+\(.*\)$")


class ReportError(Exception):
    pass


class Path:
    def __init__(self):
        self.start = self.end = self.group = self.kind = None
        self.slack = None
        self.launch = []
        self.capture = []
        self.labels = {}

    def data(self):
        """The data path, from the launch pin of the startpoint to the endpoint."""
        for at, point in enumerate(self.launch):
            if point["pin"] == self.start or point["pin"].startswith(self.start + "/"):
                return self.launch[at:]
        raise ReportError(f"path {self.start} -> {self.end}: startpoint not in the launch path")

    def capture_pin(self):
        pins = [point for point in self.capture if point["pin"]]
        if not pins:
            raise ReportError(f"path {self.start} -> {self.end}: no capture clock pin")
        return pins[-1]


def point(found):
    values = [float(value) for value in found.group("numbers").split()]
    names = {5: ("fanout", "cap", "slew", "delay", "time"), 4: ("cap", "slew", "delay", "time"),
             3: ("slew", "delay", "time"), 2: ("delay", "time"), 1: ("time",)}
    if len(values) not in names:
        raise ReportError(f"unreadable point '{found.group(0)}'")
    entry = dict(zip(names[len(values)], values))
    entry.update(edge="rise" if found.group("edge") == "^" else "fall", pin=found.group("pin"), cell=found.group("cell"))
    return entry


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ReportError(f"missing {path}")
    paths = []
    current = None
    section = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if line.startswith("Startpoint:"):
            current = Path()
            paths.append(current)
            current.start = line.split()[1]
            section = "launch"
            continue
        if current is None:
            if line.strip():
                raise ReportError(f"{where}: text before the first path: '{line.strip()}'")
            continue
        if line.startswith("Endpoint:"):
            current.end = line.split()[1]
        elif line.startswith("Path Group:"):
            current.group = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            current.kind = line.split(":", 1)[1].strip()
        elif POINT.match(line):
            getattr(current, section).append(point(POINT.match(line)))
        elif LABEL.match(line):
            label = LABEL.match(line).group("label")
            numbers = [float(value) for value in line.split()[:2] if re.fullmatch(r"-?\d+\.\d+", value)]
            current.labels.setdefault(label, numbers)
            if label == "data arrival time" and section == "launch":
                section = "capture"
            elif label.startswith("slack"):
                current.slack = numbers[0]
                section = None
            elif section == "capture" and label.startswith("clock ") and "edge" in label:
                current.capture.append({"pin": None, "time": numbers[-1] if numbers else None})
        elif QUIET.match(line):
            continue
        else:
            raise ReportError(f"{where}: unparsed line '{line.strip()}'")
    for entry in paths:
        if entry.slack is None or entry.end is None or not entry.launch:
            raise ReportError(f"{path}: path from {entry.start} is incomplete")
    if not paths:
        raise ReportError(f"{path}: no path")
    return paths


def worst(path):
    paths = read(path)
    return min(paths, key=lambda entry: entry.slack)
