# Scan configuration

import re
import tomllib
from dataclasses import dataclass, field

from .errors import InputError

TOP_KEYS = {"chains", "scan_enable", "scan_in", "scan_out", "shift", "segment",
            "exclude", "dont_touch", "cells", "margins"}
REQUIRED_KEYS = ("chains", "scan_enable", "scan_in", "scan_out")
DEFAULT_HOLD_MARGIN_NS = 0.010


@dataclass
class Pattern:
    text: str
    regex: re.Pattern

    def matches(self, name):
        return self.regex.fullmatch(name.replace("\\", "")) is not None


def pattern(text):
    parts = [re.escape(part) for part in text.replace("\\", "").split("*")]
    return Pattern(text, re.compile(".*".join(parts), re.DOTALL))


@dataclass
class Exclusion:
    patterns: list
    reason: str


@dataclass
class Segment:
    name: str
    cells: list


@dataclass
class ScanConfig:
    path: str
    chains: int
    scan_enable: str
    scan_in: list
    scan_out: list
    shift: dict = field(default_factory=dict)
    segment: Segment | None = None
    exclusions: list = field(default_factory=list)
    dont_touch: list = field(default_factory=list)
    lockup_rise: str | None = None
    lockup_fall: str | None = None
    delay: list | None = None
    scan_out_buffer: str | None = None
    hold_margin_ns: float = DEFAULT_HOLD_MARGIN_NS

    @property
    def lockup(self):
        named = {}
        if self.lockup_rise:
            named["rise"] = self.lockup_rise
        if self.lockup_fall:
            named["fall"] = self.lockup_fall
        return named

    @property
    def controls(self):
        controls = {self.scan_enable: 1}
        controls.update(self.shift)
        return controls

    def exclusion(self, name):
        for exclusion in self.exclusions:
            if any(item.matches(name) for item in exclusion.patterns):
                return exclusion
        return None

    def is_dont_touch(self, name):
        return any(item.matches(name) for item in self.dont_touch)

    def unmatched(self, names):
        names = list(names)
        known = {name.replace("\\", "") for name in names}
        missing = []
        if self.segment:
            missing += [cell for cell in self.segment.cells
                        if cell.replace("\\", "") not in known]
        groups = [exclusion.patterns for exclusion in self.exclusions] + [self.dont_touch]
        for patterns in groups:
            for item in patterns:
                if "*" not in item.text:
                    if item.text.replace("\\", "") not in known:
                        missing.append(item.text)
                elif not any(item.matches(name) for name in names):
                    missing.append(item.text)
        return missing


def fail(path, message):
    raise InputError(f"scan configuration {path}: {message}")


def check_keys(path, table, allowed, where):
    for key in table:
        if key not in allowed:
            fail(path, f"unknown key {where}{key}")


def string_list(path, value, where, allow_empty=False):
    if not isinstance(value, list) or not all(isinstance(item, str) and item for item in value):
        fail(path, f"{where} must be a list of names")
    if not value and not allow_empty:
        fail(path, f"{where} is empty")
    return list(value)


def load_config(path):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except OSError as error:
        raise InputError(f"cannot read scan configuration {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(path, f"not valid TOML: {error}")
    return parse_config(data, str(path))


def parse_config(data, path="<config>"):
    check_keys(path, data, TOP_KEYS, "")
    for key in REQUIRED_KEYS:
        if key not in data:
            fail(path, f"missing key {key}")

    # check chains and ports
    chains = data["chains"]
    if not isinstance(chains, int) or isinstance(chains, bool) or chains < 1:
        fail(path, "chains must be a positive integer")
    scan_enable = data["scan_enable"]
    if not isinstance(scan_enable, str) or not scan_enable:
        fail(path, "scan_enable must be a port name")
    scan_in = string_list(path, data["scan_in"], "scan_in")
    scan_out = string_list(path, data["scan_out"], "scan_out")
    if len(scan_in) != chains:
        fail(path, f"{len(scan_in)} scan_in ports for {chains} chains")
    if len(scan_out) != chains:
        fail(path, f"{len(scan_out)} scan_out ports for {chains} chains")
    ports = [scan_enable] + scan_in + scan_out
    repeated = sorted({port for port in ports if ports.count(port) > 1})
    if repeated:
        fail(path, f"port {repeated[0]} is named twice among the scan ports")

    config = ScanConfig(path, chains, scan_enable, scan_in, scan_out)

    # read the test controls
    shift = data.get("shift", {})
    if not isinstance(shift, dict):
        fail(path, "[shift] must be a table")
    for port, value in shift.items():
        if value not in (0, 1) or isinstance(value, bool):
            fail(path, f"shift value of {port} must be 0 or 1")
        if port in ports:
            fail(path, f"[shift] names the scan port {port}")
    config.shift = dict(shift)

    # read the segment
    segments = data.get("segment", [])
    if not isinstance(segments, list):
        fail(path, "segment must be an array of tables ([[segment]])")
    if len(segments) > 1:
        fail(path, f"{len(segments)} segments given, at most one is supported")
    for segment in segments:
        check_keys(path, segment, {"name", "cells"}, "segment.")
        if "cells" not in segment:
            fail(path, "missing key segment.cells")
        name = segment.get("name", "segment")
        if not isinstance(name, str) or not name:
            fail(path, "segment.name must be a string")
        cells = string_list(path, segment["cells"], "segment.cells")
        if any("*" in cell for cell in cells):
            fail(path, "segment cells must be named exactly, because their order is kept")
        if len(set(cells)) != len(cells):
            fail(path, "segment names a cell twice")
        config.segment = Segment(name, cells)

    # read exclusions and dont-touch
    exclusions = data.get("exclude", [])
    if not isinstance(exclusions, list):
        fail(path, "exclude must be an array of tables ([[exclude]])")
    for exclusion in exclusions:
        check_keys(path, exclusion, {"cells", "reason"}, "exclude.")
        for key in ("cells", "reason"):
            if key not in exclusion:
                fail(path, f"missing key exclude.{key}")
        if not isinstance(exclusion["reason"], str) or not exclusion["reason"].strip():
            fail(path, "exclude.reason must be a non-empty string")
        patterns = [pattern(text) for text in
                    string_list(path, exclusion["cells"], "exclude.cells")]
        config.exclusions.append(Exclusion(patterns, exclusion["reason"].strip()))
    dont_touch = data.get("dont_touch", {})
    if not isinstance(dont_touch, dict):
        fail(path, "[dont_touch] must be a table")
    check_keys(path, dont_touch, {"cells"}, "dont_touch.")
    if dont_touch:
        config.dont_touch = [pattern(text) for text in
                             string_list(path, dont_touch.get("cells", []), "dont_touch.cells")]

    # read the cell choices
    cells = data.get("cells", {})
    if not isinstance(cells, dict):
        fail(path, "[cells] must be a table")
    check_keys(path, cells, {"lockup_rise", "lockup_fall", "delay", "scan_out_buffer"},
               "cells.")
    for key in ("lockup_rise", "lockup_fall"):
        if key in cells:
            if not isinstance(cells[key], str) or not cells[key]:
                fail(path, f"cells.{key} must be a cell name")
            setattr(config, key, cells[key])
    if "delay" in cells:
        config.delay = string_list(path, cells["delay"], "cells.delay")
    if "scan_out_buffer" in cells:
        if not isinstance(cells["scan_out_buffer"], str):
            fail(path, "cells.scan_out_buffer must be a cell name, or empty for none")
        config.scan_out_buffer = cells["scan_out_buffer"]

    # read the margins
    margins = data.get("margins", {})
    if not isinstance(margins, dict):
        fail(path, "[margins] must be a table")
    check_keys(path, margins, {"hold_ns"}, "margins.")
    if "hold_ns" in margins:
        value = margins["hold_ns"]
        if isinstance(value, bool) or not isinstance(value, (int, float)) or value < 0:
            fail(path, "margins.hold_ns must be a number of at least 0")
        config.hold_margin_ns = float(value)
    return config
