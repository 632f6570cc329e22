#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wire_calibration.py  Estimate against extraction, layer fit and report
# ----------------------------------------------------------------------------
import json
import os
import re
import sys
from pathlib import Path

import numpy as np

FIT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ROUTE_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# Clock nets are routed on M4 to M7 (clock_layers in flow/lib/common.tcl).
# What the estimator puts on M1 to M3 for them is pin access, which keeps the
# data-net values.
CLOCK_LAYERS = ["M4", "M5", "M6", "M7"]
LENGTH_BINS = [(0, 10), (10, 50), (50, 200), (200, float("inf"))]
CHECKS = [("setup", "SS", "slow"), ("hold", "FF", "fast")]
VIEWS = ["global", "routed", "calibrated"]
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))

# A layer with less than this share of the fitted nets' length keeps the
# platform's value: its column is too thin for a fit.
MIN_LAYER_SHARE = 0.02


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


WORD = re.compile(r"\{([^{}]*)\}|(\S+)")


def words(line):
    return [plain(match.group(1) if match.group(1) is not None else match.group(2))
            for match in WORD.finditer(line)]


def read_platform_rc():
    values = {}
    with open(PLATFORM_DIR / "setRC.tcl") as handle:
        for line in handle:
            match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return values


CAP_UNITS = {"FF": 1.0, "PF": 1e3, "F": 1e15}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """Per net: total, ground and coupling capacitance (fF), summed resistance (ohm).

    The total is the D_NET figure: the estimator's writer leaves the pin nodes
    out of the CAP section, though its D_NET total counts them.
    """
    nets = {}
    names = {}
    cap_scale = res_scale = 1.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            key = tokens[0]
            if section == "map" and re.fullmatch(r"\*\d+", key):
                names[key] = plain(tokens[1])
                continue
            if key.startswith("*"):
                if key == "*C_UNIT":
                    cap_scale = float(tokens[1]) * CAP_UNITS[tokens[2].upper()]
                elif key == "*R_UNIT":
                    res_scale = float(tokens[1]) * RES_UNITS[tokens[2].upper()]
                elif key == "*NAME_MAP":
                    section = "map"
                elif key == "*D_NET":
                    net = [0.0, 0.0, 0.0, float(tokens[2]) * cap_scale]
                    nets[names.get(tokens[1], plain(tokens[1]))] = net
                    section = None
                elif key == "*CAP":
                    section = "cap"
                elif key == "*RES":
                    section = "res"
                else:
                    section = None
                continue
            if section == "cap":
                if len(tokens) == 3:
                    net[0] += float(tokens[2]) * cap_scale
                elif len(tokens) >= 4:
                    net[1] += float(tokens[3]) * cap_scale
            elif section == "res":
                net[2] += float(tokens[3]) * res_scale
    return {name: {"cap": total, "ground": ground, "coupling": coupling, "res": res}
            for name, (ground, coupling, res, total) in nets.items()}


def read_nets(path):
    nets = {}
    with open(path) as handle:
        header = handle.readline().split()
        columns = {name: index for index, name in enumerate(header)}
        for line in handle:
            fields = words(line)
            nets[fields[0]] = {
                "clock": fields[1] == "1",
                "pins": int(fields[2]),
                "length": np.array([float(fields[columns[layer]]) for layer in FIT_LAYERS]),
            }
    return nets


def read_basis(path):
    basis = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            fields = words(line)
            basis[fields[0]] = np.array([float(value) for value in fields[1:]])
    return basis


def to_ps(value):
    return None if value == "-" else float(value) * 1e12


def read_paths(path):
    paths = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            check, endpoint, start, *values = words(line)
            slack, arrival, required, margin, launch, capture = (to_ps(value) for value in values)
            paths[check, endpoint] = {"start": start, "slack": slack, "arrival": arrival,
                                      "required": required, "margin": margin,
                                      "launch": launch, "capture": capture}
    return paths


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def read_points(path):
    """Data path wire delay (ps) of each path, and of each net on it."""
    points = {}
    with open(path) as handle:
        for line in handle:
            check, endpoint, pin, net, arrival = words(line)
            points.setdefault((check, endpoint), []).append((pin, net, float(arrival) * 1e12))
    wires = {}
    for key, steps in points.items():
        total = 0.0
        by_net = {}
        for (pin_before, _, time_before), (pin, net, time) in zip(steps, steps[1:]):
            if instance_of(pin) != instance_of(pin_before):
                total += time - time_before
                by_net[net] = by_net.get(net, 0.0) + time - time_before
        wires[key] = {"wire": total, "nets": by_net, "start": steps[0][2]}
    return wires


def clock_wire(points):
    total = 0.0
    for before, point in zip(points, points[1:]):
        if point.get("instance") != before.get("instance"):
            total += (point["arrival"] - before["arrival"]) * 1e12
    return total


def read_clock_wires(path):
    """Launch and capture clock wire delay (ps) from the JSON report."""
    with open(path) as handle:
        checks = json.load(handle)["checks"]
    return {plain(check["endpoint"]): (clock_wire(check.get("source_clock_path", [])),
                                       clock_wire(check.get("target_clock_path", [])))
            for check in checks}


def read_path_nets(path):
    """Roles of each net, and the nets of each path by role."""
    roles = {}
    paths = {}
    with open(path) as handle:
        for line in handle:
            check, endpoint, role, net = words(line)
            roles.setdefault(net, set()).add(role)
            paths.setdefault((check, endpoint), {}).setdefault(role, set()).add(net)
    return roles, paths


def read_cells(path):
    cells = {}
    with open(path) as handle:
        net_count = int(handle.readline().split()[1])
        for line in handle:
            name, master = words(line)
            cells[name] = master
    return net_count, cells


def read_summary(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(.+?)\s+(-?[\d.]+)\s*$", line)
            if match:
                values[match.group(1).strip()] = float(match.group(2))
    return values


class View:
    """One timing view: routed, global (the flow's estimate) or calibrated."""

    def __init__(self, folder, name):
        self.name = name
        self.paths = read_paths(folder / f"{name}_paths.txt")
        self.wires = read_points(folder / f"{name}_points.txt")
        self.summary = read_summary(folder / f"{name}_summary.txt")
        self.clock_wires = {check: read_clock_wires(folder / f"{name}_{check}.json") for check, _, _ in CHECKS}
        self.path_nets, self.path_roles = read_path_nets(folder / f"{name}_path_nets.txt")
        spef = folder / ("5_2_route.spef" if name == "routed" else f"{name}_estimate_slow.spef")
        self.parasitics = read_spef(spef)
        self.net_count, self.cells = (read_cells(folder / f"{name}_cells.txt")
                                      if (folder / f"{name}_cells.txt").exists() else (0, {}))


# ----------------------------------------------------------------------------
# Statistics and tables
# ----------------------------------------------------------------------------
def percentile(values, point):
    return float(np.percentile(np.asarray(values), point)) if len(values) else float("nan")


def median(values):
    return percentile(values, 50)


def ratio(top, bottom):
    return top / bottom if bottom else float("nan")


def table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    lines = []
    for number, row in enumerate(cells):
        text = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  " + "  ".join(text).rstrip())
        if number == 0:
            lines.append("  " + "  ".join("-" * width for width in widths))
    return lines


def fmt(value, digits=1, sign=False):
    if value is None or value != value:
        return "-"
    return f"{value:+.{digits}f}" if sign else f"{value:.{digits}f}"


def nnls(matrix, target):
    """Non-negative least squares (Lawson and Hanson)."""
    columns = matrix.shape[1]
    active = np.zeros(columns, dtype=bool)
    solution = np.zeros(columns)
    gradient = matrix.T @ (target - matrix @ solution)
    tolerance = 1e-10 * np.abs(matrix).max() * np.abs(target).max()
    for _ in range(3 * columns):
        free = ~active
        if not free.any() or gradient[free].max() <= tolerance:
            break
        active[np.argmax(np.where(free, gradient, -np.inf))] = True
        while True:
            trial = np.zeros(columns)
            trial[active] = np.linalg.lstsq(matrix[:, active], target, rcond=None)[0]
            if (trial[active] > 0).all():
                solution = trial
                break
            blocked = active & (trial <= 0)
            step = np.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step * (trial - solution)
            active &= solution > 1e-15
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def standard_errors(matrix, target, solution):
    residual = target - matrix @ solution
    freedom = max(len(target) - matrix.shape[1], 1)
    covariance = (residual @ residual / freedom) * np.linalg.pinv(matrix.T @ matrix)
    return np.sqrt(np.abs(np.diag(covariance)))


# ----------------------------------------------------------------------------
# Revision analysis
# ----------------------------------------------------------------------------
class Revision:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.name = self.folder.name
        self.platform = read_platform_rc()
        self.views = {name: View(self.folder, name) for name in VIEWS
                      if (self.folder / f"{name}_paths.txt").exists()}
        self.routed = self.views["routed"]
        self.estimate = self.views["global"]
        self.guides = read_nets(self.folder / "global_nets.txt")
        self.routed_wires = read_nets(self.folder / "routed_nets.txt")
        self.basis = read_basis(self.folder / "global_basis.txt")
        clock_spef = self.folder / "calibrated_clock_estimate_slow.spef"
        if "calibrated" in self.views and clock_spef.exists():
            clock_values = read_spef(clock_spef)
            for name, values in clock_values.items():
                if name in self.guides and self.guides[name]["clock"]:
                    self.views["calibrated"].parasitics[name] = values
        self.select_nets()

    # Nets of the routed worst paths that both views carry.
    def select_nets(self):
        routed = self.routed.parasitics
        estimate = self.estimate.parasitics
        self.nets = []
        for name, roles in self.routed.path_nets.items():
            if name not in routed or name not in estimate or name not in self.basis or name not in self.guides:
                continue
            if estimate[name]["cap"] <= 0 or routed[name]["cap"] <= 0:
                continue
            self.nets.append(name)
        self.clock_nets = [name for name in self.nets if self.guides[name]["clock"]]
        clock_set = set(self.clock_nets)
        self.data_nets = [name for name in self.nets if name not in clock_set]
        self.skipped = len(self.routed.path_nets) - len(self.nets)

        # A net counts once for every worst path whose slack it enters: each
        # net of the data path, and each clock net on the launch or the
        # capture branch but not on both.
        self.weights = {name: 0 for name in self.nets}
        for roles in self.routed.path_roles.values():
            launch = roles.get("launch", set())
            capture = roles.get("capture", set())
            for name in roles.get("data", set()) | (launch ^ capture):
                if name in self.weights:
                    self.weights[name] += 1

    def guide_length(self, name):
        return self.guides[name]["length"].sum()

    def routed_length(self, name):
        return self.routed_wires[name]["length"].sum() if name in self.routed_wires else 0.0

    # ------------------------------------------------------------------------
    # Netlist
    # ------------------------------------------------------------------------
    def netlist_lines(self):
        routed, estimate = self.routed, self.estimate
        common = set(routed.cells) & set(estimate.cells)
        changed = sum(1 for name in common if routed.cells[name] != estimate.cells[name])
        rows = [
            ["Instances", f"{len(estimate.cells):,}", f"{len(routed.cells):,}"],
            ["Nets", f"{estimate.net_count:,}", f"{routed.net_count:,}"],
            ["Instances in one database only", f"{len(set(estimate.cells) - common):,}",
             f"{len(set(routed.cells) - common):,}"],
            ["Instances with another master", f"{changed:,}", f"{changed:,}"],
        ]
        return table(["Figure", "5_1_global_route", "5_2_route"], rows)

    # ------------------------------------------------------------------------
    # Slack
    # ------------------------------------------------------------------------
    def endpoints(self, check):
        return [endpoint for (kind, endpoint) in self.routed.paths if kind == check]

    def launch(self, view, key):
        """Launch clock latency; a port's budget counts from its arrival."""
        latency = view.paths[key]["launch"]
        return latency if latency is not None else view.wires[key]["start"]

    def differences(self, view, check):
        """Estimated less routed slack (ps) on the routed worst endpoints."""
        values = []
        for endpoint in self.endpoints(check):
            key = (check, endpoint)
            if key in view.paths:
                values.append(view.paths[key]["slack"] - self.routed.paths[key]["slack"])
        return np.array(values)

    def slack_lines(self, check, corner, scene):
        label = "setup" if check == "setup" else "hold"
        views = [name for name in VIEWS if name in self.views]
        rows = []
        rows.append([f"Design {label} WNS at {corner} (ps)"]
                    + [fmt(self.views[name].summary.get(f"{label} WNS at {scene} (ps)")) for name in views])
        worst = {}
        for name in views:
            slacks = [self.views[name].paths[(check, endpoint)]["slack"] for endpoint in self.endpoints(check)
                      if (check, endpoint) in self.views[name].paths]
            worst[name] = min(slacks) if slacks else None
        rows.append([f"Worst of the {len(self.endpoints(check))} endpoints (ps)"] + [fmt(worst[name]) for name in views])
        for title, function in (("Mean difference (ps)", np.mean), ("Median difference (ps)", np.median)):
            row = [title]
            for name in views:
                values = self.differences(self.views[name], check)
                row.append("-" if name == "routed" else fmt(float(function(values)), sign=True))
            rows.append(row)
        for title, point in (("10th percentile (ps)", 10), ("90th percentile (ps)", 90)):
            rows.append([title] + ["-" if name == "routed" else
                                   fmt(percentile(self.differences(self.views[name], check), point), sign=True)
                                   for name in views])
        rows.append(["90th percentile of |difference| (ps)"] +
                    ["-" if name == "routed" else fmt(percentile(np.abs(self.differences(self.views[name], check)), 90))
                     for name in views])
        rows.append(["Endpoints within 10 ps"] +
                    ["-" if name == "routed" else
                     f"{int((np.abs(self.differences(self.views[name], check)) <= 10).sum())} of "
                     f"{len(self.differences(self.views[name], check))}" for name in views])
        header = ["Figure"] + [{"global": "Estimate", "routed": "Routed", "calibrated": "Calibrated"}[name]
                               for name in views]
        return table(header, rows)

    def decomposition_lines(self, label="estimate"):
        """Routed less estimated, per path, split into its parts (ps)."""
        rows = []
        for check, corner, _ in CHECKS:
            parts = {key: [] for key in ("slack", "data wire", "data cells", "launch", "capture", "margin", "launch wire", "capture wire")}
            same_start = 0
            keys = [(check, endpoint) for endpoint in self.endpoints(check)]
            for key in keys:
                routed, estimate = self.routed.paths[key], self.estimate.paths.get(key)
                if estimate is None or key not in self.routed.wires or key not in self.estimate.wires:
                    continue
                same_start += routed["start"] == estimate["start"]
                parts["slack"].append(routed["slack"] - estimate["slack"])
                wire_routed = self.routed.wires[key]["wire"]
                wire_estimate = self.estimate.wires[key]["wire"]
                parts["data wire"].append(wire_routed - wire_estimate)
                launch_routed = self.launch(self.routed, key)
                launch_estimate = self.launch(self.estimate, key)
                parts["data cells"].append((routed["arrival"] - launch_routed - wire_routed)
                                           - (estimate["arrival"] - launch_estimate - wire_estimate))
                parts["launch"].append(launch_routed - launch_estimate)
                parts["capture"].append((routed["capture"] or 0.0) - (estimate["capture"] or 0.0))
                parts["margin"].append(routed["margin"] - estimate["margin"])
                endpoint = key[1]
                clocks_routed = self.routed.clock_wires[check].get(endpoint)
                clocks_estimate = self.estimate.clock_wires[check].get(endpoint)
                if clocks_routed and clocks_estimate:
                    parts["launch wire"].append(clocks_routed[0] - clocks_estimate[0])
                    parts["capture wire"].append(clocks_routed[1] - clocks_estimate[1])
            for name, values in parts.items():
                rows.append([f"{check} at {corner}", name, fmt(float(np.mean(values)), sign=True) if values else "-",
                             fmt(median(values), sign=True), fmt(percentile(values, 10), sign=True),
                             fmt(percentile(values, 90), sign=True)])
            rows.append([f"{check} at {corner}", "same startpoint", f"{same_start} of {len(keys)}", "", "", ""])
        return table(["Check", f"Part (routed less {label})", "Mean", "Median", "p10", "p90"], rows)

    def wire_delay_lines(self):
        rows = []
        for check, corner, _ in CHECKS:
            routed_total = estimate_total = 0.0
            ratios = []
            compared = 0
            for endpoint in self.endpoints(check):
                key = (check, endpoint)
                if key not in self.routed.wires or key not in self.estimate.wires:
                    continue
                if self.routed.paths[key]["start"] != self.estimate.paths[key]["start"]:
                    continue
                routed_wire = self.routed.wires[key]["wire"]
                estimate_wire = self.estimate.wires[key]["wire"]
                routed_total += routed_wire
                estimate_total += estimate_wire
                compared += 1
                if estimate_wire > 1.0:
                    ratios.append(routed_wire / estimate_wire)
            rows.append([f"{check} at {corner}", compared, fmt(estimate_total / max(compared, 1)),
                         fmt(routed_total / max(compared, 1)), fmt(ratio(routed_total, estimate_total), 3),
                         fmt(median(ratios), 3), fmt(percentile(ratios, 10), 3), fmt(percentile(ratios, 90), 3)])
        return table(["Paths (same startpoint)", "Paths", "Estimate (ps)", "Routed (ps)", "Summed ratio",
                      "Median", "p10", "p90"], rows)

    def worst_lines(self, check, count=10):
        """The worst routed endpoints one by one (ps)."""
        views = [name for name in VIEWS if name in self.views]
        rows = []
        ranked = sorted(self.endpoints(check), key=lambda endpoint: self.routed.paths[check, endpoint]["slack"])
        for endpoint in ranked[:count]:
            key = (check, endpoint)
            routed = self.routed.paths[key]
            estimate = self.estimate.paths.get(key)
            row = [endpoint] + [fmt(self.views[name].paths[key]["slack"]) if key in self.views[name].paths else "-"
                                for name in views]
            if estimate and key in self.routed.wires and key in self.estimate.wires:
                row += [fmt(self.routed.wires[key]["wire"] - self.estimate.wires[key]["wire"], sign=True),
                        fmt(self.launch(self.routed, key) - self.launch(self.estimate, key), sign=True),
                        fmt((routed["capture"] or 0.0) - (estimate["capture"] or 0.0), sign=True),
                        "yes" if routed["start"] == estimate["start"] else "no"]
            else:
                row += ["-"] * 4
            rows.append(row)
        header = ["Endpoint"] + [{"global": "Estimate", "routed": "Routed", "calibrated": "Calibrated"}[name]
                                 for name in views] + ["Data wire", "Launch", "Capture", "Same start"]
        return table(header, rows)

    # ------------------------------------------------------------------------
    # Net parasitics
    # ------------------------------------------------------------------------
    def net_rows(self, label, names, estimate=None):
        estimate = estimate or self.estimate.parasitics
        routed = self.routed.parasitics
        if not names:
            return [label, 0, "-", "-", "-", "-", "-", "-", "-", "-"]
        cap = np.array([routed[name]["cap"] / estimate[name]["cap"] for name in names])
        res = np.array([ratio(routed[name]["res"], estimate[name]["res"]) for name in names])
        res = res[np.isfinite(res)]
        cap_sum = ratio(sum(routed[name]["cap"] for name in names), sum(estimate[name]["cap"] for name in names))
        res_sum = ratio(sum(routed[name]["res"] for name in names), sum(estimate[name]["res"] for name in names))
        coupling = ratio(sum(routed[name]["coupling"] for name in names), sum(routed[name]["cap"] for name in names))
        guide = sum(self.guide_length(name) for name in names)
        detour = ratio(sum(self.routed_length(name) for name in names), guide)
        return [label, len(names), fmt(guide, 0), fmt(cap_sum, 3), fmt(median(cap), 3),
                f"{fmt(percentile(cap, 10), 2)}..{fmt(percentile(cap, 90), 2)}",
                fmt(res_sum, 3), fmt(median(res), 3), fmt(100 * coupling, 1), fmt(detour, 3)]

    NET_HEADER = ["Nets", "Count", "Guide um", "C sum", "C median", "C p10..p90",
                  "R sum", "R median", "Coupling %", "Routed/guide"]

    def bin_lines(self, names, estimate=None):
        rows = []
        for low, high in LENGTH_BINS:
            chosen = [name for name in names if low <= self.guide_length(name) < high]
            label = f"{low:.0f} to {high:.0f} um" if high < float("inf") else f"{low:.0f} um and more"
            rows.append(self.net_rows(label, chosen, estimate))
        rows.append(self.net_rows("all", names, estimate))
        return table(self.NET_HEADER, rows)

    def role_lines(self, estimate=None):
        rows = [self.net_rows("data", self.data_nets, estimate),
                self.net_rows("clock", self.clock_nets, estimate),
                self.net_rows("all", self.nets, estimate)]
        return table(self.NET_HEADER, rows)

    def dominant_layer(self, name, share=0.6):
        length = self.guides[name]["length"]
        total = length.sum()
        if total <= 0:
            return None
        index = int(np.argmax(length))
        return FIT_LAYERS[index] if length[index] >= share * total else None

    def layer_lines(self):
        rows = []
        guide_total = sum(self.guides[name]["length"] for name in self.nets)
        routed_total = sum(self.routed_wires[name]["length"] for name in self.nets if name in self.routed_wires)
        basis_total = sum(self.basis[name] for name in self.nets)
        for index, layer in enumerate(FIT_LAYERS):
            chosen = [name for name in self.nets if self.dominant_layer(name) == layer]
            row = self.net_rows(layer, chosen)
            rows.append([layer, fmt(guide_total[index], 0), fmt(basis_total[index], 0), fmt(routed_total[index], 0),
                         fmt(ratio(routed_total[index], guide_total[index]), 3), row[1], row[3], row[4], row[6], row[8]])
        rows.append(["all", fmt(guide_total.sum(), 0), fmt(basis_total.sum(), 0), fmt(routed_total.sum(), 0),
                     fmt(ratio(routed_total.sum(), guide_total.sum()), 3), "", "", "", "", ""])
        return table(["Layer", "Guide um", "Estimator um", "Routed um", "Routed/guide", "Nets (60%)",
                      "C sum", "C median", "R sum", "Coupling %"], rows)

    # ------------------------------------------------------------------------
    # Calibration
    # ------------------------------------------------------------------------
    def estimator_check(self):
        """The flow's estimate against the platform values on the estimator's own lengths."""
        capacitance = np.array([self.platform[layer][1] for layer in FIT_LAYERS])
        predicted = np.array([self.basis[name] @ capacitance for name in self.nets])
        actual = np.array([self.estimate.parasitics[name]["cap"] for name in self.nets])
        return np.abs(predicted - actual).max(), np.abs(predicted / actual - 1).max()

    def via_resistance(self, name):
        resistance = np.array([self.platform[layer][0] * 1e3 for layer in FIT_LAYERS])
        return self.estimate.parasitics[name]["res"] - self.basis[name] @ resistance

    def fit(self, names, quantity, weighting, base=None, layers=None):
        """Per-layer values (fF/um or ohm/um) over the estimator's layer lengths.

        A layer too thin to fit keeps its value in base, or the platform's.
        """
        if weighting == "path":
            names = [name for name in names if self.weights[name] > 0]
        matrix = np.array([self.basis[name] for name in names])
        if quantity == "cap":
            target = np.array([self.routed.parasitics[name]["cap"] for name in names])
            platform = np.array([self.platform[layer][1] for layer in FIT_LAYERS])
        else:
            target = np.array([self.routed.parasitics[name]["res"] - self.via_resistance(name) for name in names])
            platform = np.array([self.platform[layer][0] * 1e3 for layer in FIT_LAYERS])
        if base is not None:
            platform = base.copy()
        share = matrix.sum(axis=0) / matrix.sum()
        fitted = share >= MIN_LAYER_SHARE
        if layers is not None:
            fitted &= np.array([layer in layers for layer in FIT_LAYERS])
        reduced_target = target - matrix[:, ~fitted] @ platform[~fitted]
        if weighting == "absolute":
            weights = np.ones(len(names))
        elif weighting == "relative":
            weights = 1.0 / np.maximum(target, 1e-3)
        else:
            weights = np.sqrt([self.weights[name] for name in names])
        weighted_matrix = matrix[:, fitted] * weights[:, None]
        weighted_target = reduced_target * weights
        values = platform.copy()
        errors = np.zeros(len(FIT_LAYERS))
        values[fitted] = nnls(weighted_matrix, weighted_target)
        errors[fitted] = standard_errors(weighted_matrix, weighted_target, values[fitted])
        return {"values": values, "errors": errors, "fitted": fitted, "platform": platform,
                "prediction": matrix @ values, "target": target, "share": share, "names": names}

    def calibrate(self):
        self.fits = {}
        for weighting in WEIGHTINGS:
            for group, names in (("data", self.data_nets), ("all", self.nets)):
                for quantity in ("cap", "res"):
                    self.fits[weighting, group, quantity] = self.fit(names, quantity, weighting)
            for quantity in ("cap", "res"):
                self.fits[weighting, "clock", quantity] = self.fit(
                    self.clock_nets, quantity, weighting, self.fits[weighting, "data", quantity]["values"],
                    CLOCK_LAYERS)
        self.clock_scale = self.fit_clock_scale(self.fits[FIT_CHOICE + ("cap",)], self.fits[FIT_CHOICE + ("res",)])

    def fit_clock_scale(self, fit_cap, fit_res):
        """How far the data-net values miss the clock nets: one factor for C, one for R."""
        names = [name for name in self.clock_nets if self.weights[name] > 0]
        if not names:
            return None
        weights = np.array([self.weights[name] for name in names], dtype=float)
        predicted = np.array([self.basis[name] @ fit_cap["values"] for name in names])
        extracted = np.array([self.routed.parasitics[name]["cap"] for name in names])
        cap = float((weights * predicted) @ extracted / ((weights * predicted) @ predicted))
        predicted = np.array([self.basis[name] @ fit_res["values"] for name in names])
        extracted = np.array([self.routed.parasitics[name]["res"] - self.via_resistance(name) for name in names])
        res = float((weights * predicted) @ extracted / ((weights * predicted) @ predicted))
        return cap, res

    def needs_clock_values(self):
        return self.clock_scale is not None and max(abs(self.clock_scale[0] - 1), abs(self.clock_scale[1] - 1)) > CLOCK_TOLERANCE

    def path_capacitance_error(self, values):
        """Per routed path: predicted less extracted data net capacitance (fF)."""
        errors = []
        for check, _, _ in CHECKS:
            for endpoint in self.endpoints(check):
                nets = [name for name in self.routed.wires.get((check, endpoint), {"nets": {}})["nets"]
                        if name in self.basis and name in self.routed.parasitics and name in self.nets]
                if nets:
                    errors.append(sum(self.basis[name] @ values - self.routed.parasitics[name]["cap"] for name in nets))
        return np.array(errors)

    def clock_factor(self, fit_cap, fit_res):
        names = self.clock_nets
        cap = ratio(sum(self.routed.parasitics[name]["cap"] for name in names),
                    sum(self.basis[name] @ fit_cap["values"] for name in names))
        res = ratio(sum(self.routed.parasitics[name]["res"] for name in names),
                    sum(self.basis[name] @ fit_res["values"] + self.via_resistance(name) for name in names))
        return cap, res

    def fit_lines(self):
        lines = []
        rows = []
        platform_cap = np.array([self.platform[layer][1] for layer in FIT_LAYERS])
        for weighting in WEIGHTINGS:
            for group in ("data", "all"):
                fit_cap = self.fits[weighting, group, "cap"]
                fit_res = self.fits[weighting, group, "res"]
                names = fit_cap["names"]
                cap_ratio = np.array([self.routed.parasitics[name]["cap"] / (self.basis[name] @ fit_cap["values"])
                                      for name in self.data_nets])
                path_error = self.path_capacitance_error(fit_cap["values"])
                clock_cap, clock_res = self.clock_factor(fit_cap, fit_res)
                rows.append([f"{weighting}, {group} nets", len(names), fmt(median(cap_ratio), 3),
                             f"{fmt(percentile(cap_ratio, 10), 2)}..{fmt(percentile(cap_ratio, 90), 2)}",
                             fmt(float(np.mean(path_error)), 2, sign=True),
                             fmt(percentile(np.abs(path_error), 90), 2), fmt(clock_cap, 3), fmt(clock_res, 3)])
        before = np.array([self.routed.parasitics[name]["cap"] / self.estimate.parasitics[name]["cap"]
                           for name in self.data_nets])
        path_before = self.path_capacitance_error(platform_cap)
        rows.insert(0, ["platform values", len(self.data_nets), fmt(median(before), 3),
                        f"{fmt(percentile(before, 10), 2)}..{fmt(percentile(before, 90), 2)}",
                        fmt(float(np.mean(path_before)), 2, sign=True), fmt(percentile(np.abs(path_before), 90), 2),
                        fmt(self.clock_factor({"values": platform_cap},
                                              {"values": np.array([self.platform[l][0] * 1e3 for l in FIT_LAYERS])})[0], 3),
                        ""])
        lines += table(["Fit (weighting, nets)", "Nets", "Extracted/fit median", "p10..p90",
                        "Path C error mean (fF)", "Path C |error| p90 (fF)", "Clock C ratio", "Clock R ratio"], rows)
        return lines

    def value_lines(self, choice):
        fit_cap = self.fits[choice + ("cap",)]
        fit_res = self.fits[choice + ("res",)]
        rows = []
        for index, layer in enumerate(FIT_LAYERS):
            platform_res, platform_cap = self.platform[layer]
            res = fit_res["values"][index] / 1e3
            cap = fit_cap["values"][index]
            rows.append([layer, f"{platform_res:.4e}", f"{res:.4e}",
                         fmt(ratio(res, platform_res), 3) if fit_res["fitted"][index] else "kept",
                         fmt(fit_res["errors"][index] / 1e3 / platform_res, 3) if fit_res["fitted"][index] else "-",
                         f"{platform_cap:.4e}", f"{cap:.4e}",
                         fmt(ratio(cap, platform_cap), 3) if fit_cap["fitted"][index] else "kept",
                         fmt(fit_cap["errors"][index] / platform_cap, 3) if fit_cap["fitted"][index] else "-",
                         fmt(100 * fit_cap["share"][index], 1)])
        return table(["Layer", "R setRC", "R fitted", "Scale", "Std err", "C setRC", "C fitted", "Scale",
                      "Std err", "Length %"], rows)

    def wire_delay_scale(self):
        """Routed over calibrated data-path wire delay, setup paths of one startpoint."""
        calibrated = self.views["calibrated"]
        routed_total = calibrated_total = 0.0
        for endpoint in self.endpoints("setup"):
            key = ("setup", endpoint)
            if key in calibrated.wires and calibrated.paths[key]["start"] == self.routed.paths[key]["start"]:
                routed_total += self.routed.wires[key]["wire"]
                calibrated_total += calibrated.wires[key]["wire"]
        return routed_total / calibrated_total

    def write_layer_rc(self, choice, path, clock=True, res_scale=1.0):
        fit_cap = self.fits[choice + ("cap",)]
        fit_res = self.fits[choice + ("res",)]
        lines = ["# " + "-" * 76,
                 f"# {path.name}  Calibrated layer RC for the global-route estimate",
                 "# " + "-" * 76,
                 "# A value the fit drives to zero is written as 1e-10, since the estimator",
                 "# takes the LEF value for a layer whose value is zero."]
        values = []
        if res_scale != 1.0:
            lines.append(f"# Signal resistance x {res_scale:.3f} on M2 to M7, so that the data-path wire")
            lines.append("# delay of the worst setup paths matches the routed one.")
        for index, layer in enumerate(FIT_LAYERS):
            res = max(fit_res["values"][index] / 1e3 * (res_scale if layer != "M1" else 1.0), 1e-10)
            cap = max(fit_cap["values"][index], 1e-10)
            values.append((layer, res, cap))
            lines.append(f"set_layer_rc -layer {layer:<3} -resistance {res:.5E} -capacitance {cap:.5E}")
        if clock and self.needs_clock_values():
            clock_cap = self.fits[CLOCK_CHOICE + ("cap",)]["values"]
            clock_res = self.fits[CLOCK_CHOICE + ("res",)]["values"]
            lines += ["", "# Clock nets, fitted on their own (layer resistance capacitance).", "set clock_layer_rc {"]
            for index, layer in enumerate(FIT_LAYERS):
                lines.append(f"    {layer:<3} {max(clock_res[index] / 1e3, 1e-10):.5E} {max(clock_cap[index], 1e-10):.5E}")
            lines.append("}")
        path.write_text("\n".join(lines) + "\n")

    def calibrated_net_lines(self):
        if "calibrated" not in self.views:
            return []
        calibrated = self.views["calibrated"].parasitics
        names = [name for name in self.nets if name in calibrated and calibrated[name]["cap"] > 0]
        rows = []
        for label, estimate in (("estimate", self.estimate.parasitics), ("calibrated", calibrated)):
            for group, chosen in (("data", [n for n in names if n in set(self.data_nets)]),
                                  ("clock", [n for n in names if n in set(self.clock_nets)])):
                row = self.net_rows(f"{label}, {group}", chosen, estimate)
                rows.append(row[:8])
        return table(self.NET_HEADER[:8], rows)


    def matched_net_lines(self, floor=2.0):
        """Data nets of the worst setup paths: routed over calibrated wire delay, C and R."""
        calibrated = self.views["calibrated"]
        routed_wire, calibrated_wire = {}, {}
        for endpoint in self.endpoints("setup"):
            key = ("setup", endpoint)
            if key not in calibrated.wires or calibrated.paths[key]["start"] != self.routed.paths[key]["start"]:
                continue
            for name, delay in calibrated.wires[key]["nets"].items():
                calibrated_wire.setdefault(name, []).append(delay)
                routed_wire.setdefault(name, []).append(self.routed.wires[key]["nets"].get(name, 0.0))
        rows = []
        for low, high in ((floor, 5.0), (5.0, 10.0), (10.0, float("inf"))):
            names = [name for name in calibrated_wire if name in calibrated.parasitics and name in self.routed.parasitics
                     and low <= np.mean(calibrated_wire[name]) < high]
            if not names:
                continue
            wire = [np.mean(routed_wire[name]) / np.mean(calibrated_wire[name]) for name in names]
            cap = [self.routed.parasitics[name]["cap"] / calibrated.parasitics[name]["cap"] for name in names]
            res = [self.routed.parasitics[name]["res"] / calibrated.parasitics[name]["res"] for name in names]
            label = f"{low:.0f} to {high:.0f} ps" if high < float("inf") else f"{low:.0f} ps and more"
            rows.append([label, len(names), fmt(median(wire), 3), fmt(median(cap), 3), fmt(median(res), 3)])
        return table(["Calibrated wire delay", "Nets", "Wire delay ratio", "C ratio", "R ratio"], rows)

    def isolation_lines(self):
        """Clock nets of the worst paths by the coupling share of their extracted C."""
        rows = []
        for low, high in ((0, 20), (20, 40), (40, 101)):
            names = [name for name in self.clock_nets
                     if low <= 100 * self.routed.parasitics[name]["coupling"] / self.routed.parasitics[name]["cap"] < high]
            if not names:
                continue
            cap = [self.routed.parasitics[name]["cap"] / self.estimate.parasitics[name]["cap"] for name in names]
            per_um = [self.routed.parasitics[name]["cap"] / self.routed_length(name) for name in names
                      if self.routed_length(name) > 0]
            rows.append([f"{low} to {min(high, 100)}%", len(names),
                         fmt(float(np.mean([self.guide_length(name) for name in names])), 0),
                         fmt(median(cap), 3), fmt(median(per_um), 3)])
        return table(["Coupling share", "Clock nets", "Mean guide um", "C extracted/estimate", "Extracted fF/um"], rows)

    # ------------------------------------------------------------------------
    # Detail files
    # ------------------------------------------------------------------------
    def write_net_detail(self, path):
        calibrated = self.views["calibrated"].parasitics if "calibrated" in self.views else {}
        clock_set = set(self.clock_nets)
        header = (["net", "role", "guide_um", "routed_um", "est_cap_ff", "ext_cap_ff", "ext_ground_ff",
                   "ext_coupling_ff", "cal_cap_ff", "est_res_ohm", "ext_res_ohm", "cal_res_ohm"]
                  + [f"guide_{layer}" for layer in ROUTE_LAYERS] + [f"routed_{layer}" for layer in ROUTE_LAYERS])
        lines = [" ".join(header)]
        for name in sorted(self.nets):
            estimate = self.estimate.parasitics[name]
            routed = self.routed.parasitics[name]
            scaled = calibrated.get(name, {})
            guide = self.guides[name]["length"][1:]
            wire = self.routed_wires[name]["length"][1:] if name in self.routed_wires else np.zeros(len(ROUTE_LAYERS))
            values = [name, "clock" if name in clock_set else "data", f"{guide.sum():.2f}", f"{wire.sum():.2f}",
                      f"{estimate['cap']:.4f}", f"{routed['cap']:.4f}", f"{routed['ground']:.4f}",
                      f"{routed['coupling']:.4f}", f"{scaled['cap']:.4f}" if scaled else "-",
                      f"{estimate['res']:.2f}", f"{routed['res']:.2f}", f"{scaled['res']:.2f}" if scaled else "-"]
            values += [f"{value:.2f}" for value in guide] + [f"{value:.2f}" for value in wire]
            lines.append(" ".join(values))
        path.write_text("\n".join(lines) + "\n")

    def write_path_detail(self, path):
        views = [name for name in VIEWS if name in self.views]
        header = ["check", "endpoint", "startpoint"] + [f"{name}_slack_ps" for name in views] \
            + [f"{name}_wire_ps" for name in views]
        lines = [" ".join(header)]
        for check, _, _ in CHECKS:
            for endpoint in self.endpoints(check):
                key = (check, endpoint)
                values = [check, endpoint, self.routed.paths[key]["start"]]
                values += [fmt(self.views[name].paths[key]["slack"], 2) if key in self.views[name].paths else "-"
                           for name in views]
                values += [fmt(self.views[name].wires[key]["wire"], 2) if key in self.views[name].wires else "-"
                           for name in views]
                lines.append(" ".join(values))
        path.write_text("\n".join(lines) + "\n")


def agreement_lines(folder, variants):
    """Slack agreement with the routed view, one row a timing of the estimate."""
    folder = Path(folder)
    routed = read_paths(folder / "routed_paths.txt")
    routed_summary = read_summary(folder / "routed_summary.txt")
    rows = []
    for check, corner, scene in CHECKS:
        label = f"{check} WNS at {scene} (ps)"
        keys = [key for key in routed if key[0] == check]
        rows.append([f"{check} at {corner}", "routed", fmt(routed_summary.get(label)),
                     fmt(min(routed[key]["slack"] for key in keys)), "-", "-", "-", "-", "-"])
        for name, prefix in variants:
            if not (prefix.parent / f"{prefix.name}_paths.txt").exists():
                continue
            paths = read_paths(prefix.parent / f"{prefix.name}_paths.txt")
            summary = read_summary(prefix.parent / f"{prefix.name}_summary.txt")
            values = np.array([paths[key]["slack"] - routed[key]["slack"] for key in keys if key in paths])
            rows.append([f"{check} at {corner}", name, fmt(summary.get(label)),
                         fmt(min(paths[key]["slack"] for key in keys if key in paths)),
                         fmt(float(values.mean()), sign=True), fmt(median(values), sign=True),
                         fmt(percentile(np.abs(values), 90)), fmt(float(np.abs(values).max())),
                         f"{int((np.abs(values) <= 10).sum())} of {len(values)}"])
    return table(["Check", "Timing", "Design WNS", "Worst of 200", "Mean diff", "Median diff",
                  "p90 |diff|", "Max |diff|", "Within 10 ps"], rows)


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
WEIGHTINGS = ("absolute", "relative", "path")
FIT_CHOICE = ("path", "data")
CLOCK_CHOICE = ("path", "clock")

# Clock nets take values of their own when the data-net fit misses their
# extracted C or R by more than this share.
CLOCK_TOLERANCE = 0.05


def fit_command(folder):
    revision = Revision(folder)
    revision.calibrate()
    revision.write_layer_rc(FIT_CHOICE, Path(folder) / "layer_rc.tcl")
    revision.write_layer_rc(("path", "all"), Path(folder) / "layer_rc_joint.tcl", clock=False)
    if "calibrated" in revision.views:
        scale = revision.wire_delay_scale()
        revision.write_layer_rc(FIT_CHOICE, Path(folder) / "layer_rc_delay.tcl", res_scale=scale)
        print(f"wire delay scale {scale:.3f}, written to layer_rc_delay.tcl")
    lines = revision.fit_lines() + [""] + revision.value_lines(FIT_CHOICE)
    lines += [""] + revision.value_lines(CLOCK_CHOICE)
    if revision.clock_scale:
        lines.append(f"clock nets over the data-net values: C x {revision.clock_scale[0]:.3f}, "
                     f"R x {revision.clock_scale[1]:.3f}, own values written: {revision.needs_clock_values()}")
    largest, relative = revision.estimator_check()
    lines.append(f"estimator check: largest difference {largest:.4f} fF ({100 * relative:.3f}%)")
    (Path(folder) / "fit.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def run_lines(folder):
    """Commands with wall time and peak memory from the runner's records."""
    rows = []
    commands = Path(folder) / "runs" / "commands.txt"
    if not commands.exists():
        return []
    for line in commands.read_text().splitlines():
        match = re.match(r"(\S+) (\S+): (.*)", line)
        if not match:
            continue
        label = match.group(2)
        record = Path(folder) / "runs" / f"{label}.time"
        wall = peak = status = "-"
        if record.exists():
            text = record.read_text()
            found = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)", text)
            wall = found.group(1) if found else "-"
            found = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
            peak = f"{int(found.group(1)) / 1048576:.2f}" if found else "-"
            found = re.search(r"Exit status: (\d+)", text)
            status = found.group(1) if found else "signal"
        rows.append((match.group(1), label, wall, peak, status, match.group(3)))
    return rows


def report_command(output, folders):
    output = Path(output)
    sections = []
    for folder in folders:
        revision = Revision(folder)
        revision.calibrate()
        sections.append(revision)
    lines = []
    for revision in sections:
        lines += [f"== {revision.name} =="]
        lines += revision.netlist_lines() + [""]
        folder = revision.folder
        lines += agreement_lines(folder, [
            ("flow estimate", folder / "global"),
            ("SPEF round trip", folder / "round_trip" / "calibrated"),
            ("population fit", folder / "population" / "calibrated"),
            ("joint path fit", folder / "joint" / "calibrated"),
            ("path fit, clock own", folder / "calibrated"),
            ("same, R for delay", folder / "delay" / "calibrated")]) + [""]
        for check, corner, scene in CHECKS:
            lines += revision.slack_lines(check, corner, scene) + [""]
        for check, _, _ in CHECKS:
            lines += revision.worst_lines(check) + [""]
        lines += revision.decomposition_lines() + [""]
        lines += revision.wire_delay_lines() + [""]
        if "calibrated" in revision.views:
            estimate = revision.estimate
            revision.estimate = revision.views["calibrated"]
            lines += revision.decomposition_lines("calibrated") + [""]
            lines += revision.wire_delay_lines() + [""]
            revision.estimate = estimate
            lines += revision.matched_net_lines() + [""]
        lines += revision.isolation_lines() + [""]
        lines += revision.bin_lines(revision.data_nets) + [""]
        lines += revision.bin_lines(revision.clock_nets) + [""]
        lines += revision.role_lines() + [""]
        lines += revision.layer_lines() + [""]
        lines += revision.fit_lines() + [""]
        lines += revision.value_lines(FIT_CHOICE) + [""]
        lines += revision.value_lines(CLOCK_CHOICE) + [""]
        lines += revision.calibrated_net_lines() + [""]
        largest, relative = revision.estimator_check()
        lines.append(f"estimator check: largest difference {largest:.4f} fF ({100 * relative:.3f}%)")
        lines.append(f"path nets without both parasitics: {revision.skipped}")
        lines.append("")
        revision.write_net_detail(revision.folder / "path_nets.txt")
        revision.write_path_detail(revision.folder / "paths.txt")
    for row in run_lines(output):
        lines.append("  ".join(row))
    (output / "tables.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) >= 3 and sys.argv[1] == "fit":
        fit_command(sys.argv[2])
    elif len(sys.argv) >= 4 and sys.argv[1] == "tables":
        report_command(sys.argv[2], sys.argv[3:])
    else:
        sys.exit("usage: wire_calibration.py fit FOLDER | tables OUTPUT FOLDER...")
