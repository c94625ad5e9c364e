#!/usr/bin/env python3
"""Fit the estimate's wire resistance and capacitance per layer to a routed level's extraction."""

import argparse
import re
import sys

import numpy as np

# Fitted columns need this share of a level's length (layers) or of its via count (cuts); the rest keep
# what the LEF gives.
MIN_SHARE = 0.002


class FitError(Exception):
    pass


# SPEF
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    """{net: (total capacitance in fF, summed resistance in kOhm)} from a SPEF file."""
    units = {}
    pin_cap = None
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                scale = {"FF": 1.0, "PF": 1e3, "OHM": 1e-3, "KOHM": 1.0}.get(words[2].upper())
                if scale is None:
                    raise FitError(f"{path}:{number}: unit {words[2]} not known")
                units[key] = float(words[1]) * scale
            elif key == "*DESIGN_FLOW":
                pin_cap = "PIN_CAP NONE" in line
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                if current is not None:
                    raise FitError(f"{path}:{number}: net {current[0]} is cut short, *D_NET before its *END")
                if len(units) != 2:
                    raise FitError(f"{path}: no *C_UNIT or *R_UNIT ahead of the nets")
                if not pin_cap:
                    raise FitError(f"{path}: the header does not say PIN_CAP NONE, so pin loads may be counted")
                name = names.get(words[1], unescape(words[1]))
                current = [name, float(words[2]) * units["*C_UNIT"], 0.0, 0.0, set()]
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                if current is None:
                    raise FitError(f"{path}:{number}: {key} outside a net")
                section = key
                current[4].add(key)
            elif key == "*END":
                if current is None:
                    raise FitError(f"{path}:{number}: *END outside a net")
                name, total, capacitance, resistance, seen = current
                if not {"*CONN", "*CAP"} <= seen:
                    raise FitError(f"{path}:{number}: net {name} is cut short, it lacks {sorted({'*CONN', '*CAP'} - seen)}")
                if abs(capacitance - total) > 1e-3 * total + 1e-9:
                    raise FitError(
                        f"{path}:{number}: net {name} is cut short, its *CAP adds to {capacitance:.6g} fF "
                        f"against {total:.6g} fF in its *D_NET line")
                nets[name] = (total, resistance)
                current = None
                section = None
            elif key.startswith("*") and section == "map" and len(words) == 2:
                names[key] = unescape(words[1])
            elif section == "*CAP" and len(words) in (3, 4):
                current[2] += float(words[-1]) * units["*C_UNIT"]
            elif section == "*RES" and len(words) == 4:
                current[3] += float(words[3]) * units["*R_UNIT"]
            elif section in ("*CAP", "*RES"):
                raise FitError(f"{path}:{number}: line not understood in {section}: {line.strip()}")
    if current is not None:
        raise FitError(f"{path}: net {current[0]} is cut short by the end of the file")
    if not nets:
        raise FitError(f"{path}: no nets")
    return nets


# NET TABLE
def read_nets(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["net", "kind", "pins"]:
            raise FitError(f"{path}: not a table of scripts/rc_nets.tcl")
        columns = header[3:]
        rows = {}
        for number, line in enumerate(table, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                raise FitError(f"{path}:{number}: {len(words)} fields, the header has {len(header)}")
            rows[words[0]] = (words[1], [float(value) for value in words[3:]])
    if not rows:
        raise FitError(f"{path}: no nets")
    metals = [name for name in columns if re.fullmatch(r"M\d+", name)]
    cuts = [name for name in columns if re.fullmatch(r"V\d+", name)]
    index = {name: position for position, name in enumerate(columns)}
    return rows, metals, cuts, index


# LEAST SQUARES
def nnls(matrix, target, iterations=200):
    """Lawson and Hanson's non-negative least squares."""
    count = matrix.shape[1]
    solution = np.zeros(count)
    passive = np.zeros(count, dtype=bool)
    gradient = matrix.T @ (target - matrix @ solution)
    scale = np.abs(matrix.T @ target).max() + 1e-30
    for _ in range(iterations):
        if passive.all() or gradient[~passive].max() <= 1e-10 * scale:
            break
        candidate = np.where(~passive, gradient, -np.inf).argmax()
        passive[candidate] = True
        while True:
            trial = np.zeros(count)
            trial[passive] = np.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if trial[passive].min() > 0:
                solution = trial
                break
            blocked = passive & (trial <= 0)
            step = np.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
            solution[~passive] = 0
        gradient = matrix.T @ (target - matrix @ solution)
    else:
        raise FitError("non-negative least squares did not settle")
    return solution


def quality(matrix, values, target):
    predicted = matrix @ values
    residual = target - predicted
    spread = ((target - target.mean()) ** 2).sum()
    return {"r2": 1 - (residual ** 2).sum() / spread if spread > 0 else float("nan")}


# LEVEL
class Level:
    """A level's nets with their lengths on the routed basis, or on the global routes' with global_dir."""

    def __init__(self, name, nets_path, spef_path, steiner_path, global_dir=None):
        self.name = name
        self.basis = "global" if global_dir else "routed"
        self.inputs = [nets_path, spef_path, steiner_path] + ([global_dir] if global_dir else [])
        rows, self.metals, self.cuts, index = read_nets(nets_path)
        extracted = read_spef(spef_path)
        steiner = read_spef(steiner_path)
        if global_dir:
            rows = self.global_rows(rows, global_dir, index)
        missing = sorted(set(rows) - set(extracted))
        if missing:
            raise FitError(f"{spef_path}: {len(missing)} routed nets have no parasitics, such as {missing[:5]}")
        # A few nets have no placement estimate (net9 of the slice, a tie cell's); only the Steiner fit misses them.
        self.unestimated = sorted(set(rows) - set(steiner))
        if len(self.unestimated) > MIN_SHARE * len(rows):
            raise FitError(f"{steiner_path}: {len(self.unestimated)} routed nets have no estimate, "
                           f"such as {self.unestimated[:5]}")
        self.unrouted = len(set(extracted) - set(rows))
        self.kinds = {}
        for kind in ("signal", "clock"):
            names = sorted(name for name, row in rows.items() if row[0] == kind and sum(row[1]) > 0)
            if not names:
                raise FitError(f"{nets_path}: no routed {kind} nets")
            table = np.array([rows[name][1] for name in names])
            resistive = np.array([rows[name][-1] for name in names])
            self.kinds[kind] = {
                "count": len(names),
                "length": table[:, [index[metal] for metal in self.metals]],
                "resistive_length": resistive[:, [index[metal] for metal in self.metals]],
                "vias": table[:, [index[cut] for cut in self.cuts]],
                "capacitance": np.array([extracted[name][0] for name in names]),
                "resistance": np.array([extracted[name][1] for name in names]),
                "steiner": np.array([steiner[name][0] if name in steiner else 0.0 for name in names]),
            }

    def global_rows(self, routed, folder, index):
        """Rows of the global routes from the unit estimates of scripts/rc_nets.tcl.

        The estimate's resistance on a layer does not follow its capacitance length for length (net6550 at
        the top: 59 um of capacitance and 74 um of resistance on M3), so each net keeps two lengths a layer,
        one for each fit."""
        columns = {metal: read_spef(f"{folder}/{metal}.spef") for metal in self.metals}
        columns.update({cut: read_spef(f"{folder}/{cut}.spef") for cut in self.cuts})
        every = read_spef(f"{folder}/all.spef")
        rows = {}
        for net, (total, _) in every.items():
            if net not in routed:
                raise FitError(f"{folder}: net {net} is not in the routed table")
            values = [0.0] * len(index)
            resistive = [0.0] * len(index)
            for column, estimate in columns.items():
                if net not in estimate:
                    raise FitError(f"{folder}/{column}.spef: net {net} is missing")
                # Lengths from capacitance in fF and from resistance in kOhm, via counts from resistance
                capacitance, resistance = estimate[net]
                values[index[column]] = resistance if column in self.cuts else capacitance
                resistive[index[column]] = resistance
            rows[net] = (routed[net][0], values, resistive)
        lengths = sum(sum(row[1][index[metal]] for metal in self.metals) for row in rows.values())
        total = sum(capacitance for capacitance, _ in every.values())
        if abs(lengths - total) > 1e-3 * total:
            raise FitError(f"{folder}: the layers add to {lengths:.1f} um, all.spef gives {total:.1f} um, "
                           f"so the estimate is not linear in the layers' values")
        return rows

    def fit(self, kind, vias_from=None):
        data = self.kinds[kind]
        length = data["length"].sum(axis=0)
        vias = data["vias"].sum(axis=0)
        metals = [metal for metal, total in zip(self.metals, length) if total > MIN_SHARE * length.sum()]
        cuts = [cut for cut, total in zip(self.cuts, vias) if total > MIN_SHARE * vias.sum()]
        metal_columns = data["length"][:, [self.metals.index(metal) for metal in metals]]
        cut_columns = data["vias"][:, [self.cuts.index(cut) for cut in cuts]]
        resistive_columns = data["resistive_length"][:, [self.metals.index(metal) for metal in metals]]
        capacitance = nnls(metal_columns, data["capacitance"])
        # The estimate has no capacitance of vias, so the layers carry it. A fit with one would show its share.
        via_count = data["vias"].sum(axis=1, keepdims=True)
        with_vias = nnls(np.hstack([metal_columns, via_count]), data["capacitance"])
        via_share = float((via_count[:, 0] * with_vias[-1]).sum() / data["capacitance"].sum())
        resistance_matrix = np.hstack([resistive_columns, cut_columns])
        if vias_from is None:
            resistance = nnls(resistance_matrix, data["resistance"])
        else:
            # Vias keep the routed fit's values, and the layers take what is left.
            via_values = np.array([vias_from["via"].get(cut, 0.0) for cut in cuts])
            left = data["resistance"] - cut_columns @ via_values
            resistance = np.concatenate([nnls(resistive_columns, left), via_values])
        # The placement estimate's single value a length, against each net's Steiner tree
        steiner = data["steiner"]
        wire_capacitance = float(steiner @ data["capacitance"] / (steiner @ steiner))
        wire_resistance = float(steiner @ data["resistance"] / (steiner @ steiner))
        return {
            "kind": kind,
            "count": data["count"],
            "metals": metals,
            "cuts": cuts,
            "share": {metal: float(total / length.sum()) for metal, total in zip(self.metals, length)},
            "capacitance": dict(zip(metals, capacitance)),
            "resistance": dict(zip(metals, resistance[: len(metals)])),
            "via": dict(zip(cuts, resistance[len(metals):])),
            "wire": (wire_resistance, wire_capacitance),
            "via_share": via_share,
            "routed_per_steiner": float(data["length"].sum() / steiner.sum()),
            "fit_c": quality(metal_columns, capacitance, data["capacitance"]),
            "fit_r": quality(resistance_matrix, resistance, data["resistance"]),
            "matrices": (metal_columns, resistance_matrix, data["capacitance"], data["resistance"]),
        }


def merge(first, second):
    merged = Level.__new__(Level)
    merged.name = f"{first.name}+{second.name}"
    merged.basis = first.basis
    merged.inputs = first.inputs + second.inputs
    merged.metals = first.metals
    merged.cuts = first.cuts
    merged.unrouted = first.unrouted + second.unrouted
    merged.unestimated = first.unestimated + second.unestimated
    merged.kinds = {
        kind: {
            key: (first.kinds[kind][key] + second.kinds[kind][key]) if key == "count"
            else np.concatenate([first.kinds[kind][key], second.kinds[kind][key]])
            for key in first.kinds[kind]
        }
        for kind in first.kinds
    }
    return merged


# KIT VALUES
def read_rc_file(path):
    values = {"layer": {}, "via": {}, "wire": {}}
    with open(path) as rc:
        for line in rc:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            options = dict(zip(words[1::2], words[2::2]))
            flags = [word for word in words if word in ("-signal", "-clock")]
            if words[0] == "set_layer_rc" and "-layer" in options:
                values["layer"][options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
            elif words[0] == "set_layer_rc" and "-via" in options:
                values["via"][options["-via"]] = float(options["-resistance"])
            elif words[0] == "set_wire_rc":
                options = dict(zip(words[2::2], words[3::2]))
                values["wire"][flags[0][1:]] = (float(options["-resistance"]), float(options["-capacitance"]))
    return values


def kit_ratio(fit, kit):
    """Sum of the kit's estimate over the sum extracted, on the routed lengths."""
    metal_columns, resistance_matrix, capacitance, resistance = fit["matrices"]
    kit_c = np.array([kit["layer"][metal][1] for metal in fit["metals"]])
    kit_r = np.array([kit["layer"][metal][0] for metal in fit["metals"]] + [kit["via"][cut] for cut in fit["cuts"]])
    return (metal_columns @ kit_c).sum() / capacitance.sum(), (resistance_matrix @ kit_r).sum() / resistance.sum()


# REPORT
def report_fit(level, fit, kit, out):
    kit_c, kit_r = kit_ratio(fit, kit)
    print(f"{level.name} {fit['kind']} on {level.basis} lengths: {fit['count']} nets, length {fit['routed_per_steiner']:.3f} times "
          f"the Steiner length, capacitance fit r2 {fit['fit_c']['r2']:.4f}, resistance fit r2 {fit['fit_r']['r2']:.4f}, "
          f"kit over extracted on these lengths: capacitance {kit_c:.3f}, resistance {kit_r:.3f}, "
          f"share of the capacitance that a term per via would take {fit['via_share']:.3f}", file=out)
    print(f"  {'layer':6} {'share':>6} {'R kit':>10} {'R fit':>10} {'C kit':>10} {'C fit':>10}", file=out)
    for metal in fit["metals"]:
        kit_layer = kit["layer"].get(metal, (float("nan"), float("nan")))
        print(f"  {metal:6} {fit['share'][metal]:6.3f} {kit_layer[0]:10.4e} {fit['resistance'][metal]:10.4e} "
              f"{kit_layer[1]:10.4e} {fit['capacitance'][metal]:10.4e}", file=out)
    for cut in fit["cuts"]:
        print(f"  {cut:6} {'':6} {kit['via'].get(cut, float('nan')):10.4e} {fit['via'][cut]:10.4e}", file=out)
    kit_wire = kit["wire"][fit["kind"]]
    print(f"  {'wire':6} {'':6} {kit_wire[0]:10.4e} {fit['wire'][0]:10.4e} {kit_wire[1]:10.4e} {fit['wire'][1]:10.4e}",
          file=out)


def differences(first, second):
    worst = 0.0
    for metal in first["metals"]:
        if metal not in second["metals"] or min(first["share"][metal], second["share"][metal]) < 0.05:
            continue
        for key in ("capacitance", "resistance"):
            a, b = first[key][metal], second[key][metal]
            worst = max(worst, abs(a - b) / (0.5 * (a + b)))
    return worst


# RC FILE
def write_rc_file(path, layers, signal, clock, origin):
    with open(path, "w") as rc:
        print(f"# Written by scripts/rc_fit.py {origin}", file=rc)
        for metal in layers["metals"]:
            print(f"set_layer_rc -layer {metal} -resistance {layers['resistance'][metal]:.5E} "
                  f"-capacitance {layers['capacitance'][metal]:.5E}", file=rc)
        print(f"set_wire_rc -signal -resistance {signal['wire'][0]:.5E} -capacitance {signal['wire'][1]:.5E}", file=rc)
        print(f"set_wire_rc -clock -resistance {clock['wire'][0]:.5E} -capacitance {clock['wire'][1]:.5E}", file=rc)
        print("", file=rc)
        for cut in layers["cuts"]:
            print(f"set_layer_rc -via {cut} -resistance {layers['via'][cut]:.5E}", file=rc)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for level in ("slice", "top"):
        parser.add_argument(f"--{level}", nargs=3, metavar=("NETS", "SPEF", "STEINER_SPEF"), required=True,
                            help="routed table, its extraction and the placement estimate's Steiner lengths")
        parser.add_argument(f"--{level}-global", nargs=2, metavar=("DIR", "SPEF"),
                            help="unit estimates of the global routes and the extraction of the same netlist")
    parser.add_argument("--basis", choices=("routed", "global"), default="routed",
                        help="lengths that the layers' values are written from")
    parser.add_argument("--kit", required=True, help="the kit's RC file, for comparison only")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--tolerance", type=float, default=0.03)
    args = parser.parse_args()

    try:
        kit = read_rc_file(args.kit)
        levels = {}
        for name in ("slice", "top"):
            levels[name, "routed"] = Level(name, *getattr(args, name))
            extra = getattr(args, f"{name}_global")
            if extra:
                nets, _, steiner = getattr(args, name)
                levels[name, "global"] = Level(name, nets, extra[1], steiner, extra[0])
            elif args.basis == "global":
                raise FitError(f"--basis global needs --{name}-global")
        fits = {}
        for (name, basis), level in levels.items():
            print(f"{name} on {basis} lengths: {level.unrouted} nets of the SPEF have no wires and are left out, "
                  f"{len(level.unestimated)} have no placement estimate ({', '.join(level.unestimated[:3])})")
            for kind in ("signal", "clock"):
                fits[name, basis, kind] = level.fit(kind, fits[name, "routed", kind] if basis == "global" else None)
                report_fit(level, fits[name, basis, kind], kit, sys.stdout)

        # The layers' values come from the chosen basis, set_wire_rc from the routed levels' Steiner fits.
        worst = differences(fits["slice", args.basis, "signal"], fits["top", args.basis, "signal"])
        print(f"slice against top on {args.basis} lengths, signal layers with 5% of the length or more: "
              f"worst difference {100 * worst:.1f}%")
        if worst <= args.tolerance:
            both = merge(levels["slice", args.basis], levels["top", args.basis])
            routed = merge(levels["slice", "routed"], levels["top", "routed"])
            routed_signal = routed.fit("signal")
            signal = both.fit("signal", routed_signal if args.basis == "global" else None)
            report_fit(both, signal, kit, sys.stdout)
            files = {"ghz_rc.tcl": (signal, routed_signal, routed.fit("clock"), both.inputs + routed.inputs)}
        else:
            files = {}
            for name in ("slice", "top"):
                files[f"ghz_{name}_rc.tcl"] = (
                    fits[name, args.basis, "signal"], fits[name, "routed", "signal"], fits[name, "routed", "clock"],
                    levels[name, args.basis].inputs + levels[name, "routed"].inputs)
        for file_name, (layers, signal, clock, inputs) in files.items():
            inputs = " ".join(dict.fromkeys(inputs))
            write_rc_file(f"{args.out_dir}/{file_name}", layers, signal, clock, f"--basis {args.basis} from {inputs}")
            print(f"rc_fit: wrote {args.out_dir}/{file_name}")
    except (FitError, OSError, ValueError, KeyError) as error:
        print(f"rc_fit: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
