#!/usr/bin/env python3
"""Automotive timing and clock-routing setup, derived from the installed ASAP7 kit."""

import argparse
import gzip
import os
import re
import sys
import tomllib
from pathlib import Path

OCV = 0.05
END_OF_LIFE = 0.03
TYPICAL_VIEW = 0.10
DATA_TRANSITION_PS = 100
CLOCK_TRANSITION_PS = 60
TRUNK_LAYERS = ("M6", "M7")
MACROS = ("fakeram7_2048x39",)
FLAVORS = ("LVT", "RVT", "SLVT")
ROLES = {"slow": "SS", "typical": "TT", "fast": "FF"}


class SetupError(Exception):
    pass


def read_text(path):
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt", errors="replace") as handle:
                return handle.read()
        return path.read_text(errors="replace")
    except OSError as error:
        raise SetupError(f"cannot read {path}: {error}") from error


# Liberty limits in ps
def liberty_limits(path):
    text = read_text(path)
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        raise SetupError(f"{path}: no time_unit of 1ps or 1ns")
    scale = 1000.0 if unit[1] == "ns" else 1.0
    default = re.search(r"default_max_transition\s*:\s*([\d.]+)", text)
    if not default:
        raise SetupError(f"{path}: no default_max_transition")
    pins = [float(value) * scale for value in re.findall(r"(?<!default_)max_transition\s*:\s*([\d.]+)", text)]
    return float(default[1]) * scale, min(pins, default=None), text


def cell_libraries(platform):
    folder = platform / "lib" / "NLDM"
    found = {}
    for role, tag in ROLES.items():
        for flavor in FLAVORS:
            files = sorted(folder.glob(f"asap7sc7p5t_*_{flavor}_{tag}_nldm_*.lib*"))
            files = [path for path in files if "FAKE" not in path.name]
            if not files:
                raise SetupError(f"no {flavor} {tag} standard-cell Liberty in {folder}")
            found[role, flavor] = files
    return found


def macro_views(platform, name):
    views = sorted((platform / "lib" / "NLDM").glob(f"{name}*.lib*"))
    if not views:
        raise SetupError(f"no Liberty view of {name} in {platform}")
    return views


def view_role(text):
    conditions = re.search(r"operating_conditions\s*\(\s*\"?([^)\"]+)", text)
    name = conditions[1].lower() if conditions else ""
    for role, words in {"slow": ("ss", "slow", "wc"), "fast": ("ff", "fast", "bc"), "typical": ("tt", "typ", "tc")}.items():
        if any(re.search(rf"(?<![a-z]){word}(?![a-z])", name) for word in words):
            return role
    raise SetupError(f"operating conditions {name!r} name no corner")


def lef_layers(path):
    text = read_text(path)
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        layer = {"type": kind[1] if kind else ""}
        for key in ("DIRECTION", "WIDTH", "SPACING", "PITCH"):
            value = re.search(rf"^\s*{key}\s+([\w.]+)", body, re.M)
            if value:
                layer[key.lower()] = value[1]
        table = re.search(r"\bWIDTHTABLE\s+([\d.][\d.\s]*)", body)
        layer["widths"] = [float(value) for value in table[1].split()] if table else []
        layers[name] = layer
    if not layers:
        raise SetupError(f"{path}: no layers")
    return layers, list(layers)


def make_setting(path, name):
    text = read_text(path)
    found = re.search(rf"^\s*export\s+{name}\s*\??=\s*(\S+)", text, re.M)
    if not found:
        raise SetupError(f"{path}: {name} is not set")
    return found[1]


def derive(platform, limits_path):
    # standard-cell and macro transition limits
    tightest = {}
    for (role, flavor), files in cell_libraries(platform).items():
        for path in files:
            default, pins, _ = liberty_limits(path)
            tightest[path.name] = min(default, pins if pins is not None else default)
    kit_cells = min(tightest.values())
    macro_roles, kit_macros = {}, {}
    for name in MACROS:
        for path in macro_views(platform, name):
            default, pins, text = liberty_limits(path)
            kit_macros[name] = min(kit_macros.get(name, default), default, pins if pins is not None else default)
            macro_roles.setdefault(name, set()).add(view_role(text))
    kit_limit = min([kit_cells, *kit_macros.values()])
    for value, what in ((DATA_TRANSITION_PS, "data"), (CLOCK_TRANSITION_PS, "clock")):
        if value > kit_limit:
            raise SetupError(f"{what} max transition {value} ps would loosen the kit's {kit_limit:g} ps")

    # locked limits
    try:
        limits = tomllib.loads(limits_path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SetupError(f"cannot read {limits_path}: {error}") from error
    slew = limits.get("timing", {}).get("max_slew_ns")
    if slew is None:
        raise SetupError(f"{limits_path}: no timing.max_slew_ns")
    if DATA_TRANSITION_PS > slew * 1000 + 1e-6:
        raise SetupError(f"data max transition {DATA_TRANSITION_PS} ps is above the limit of {slew * 1000:g} ps")

    # A macro with only a typical view takes 10% in place of OCV, and aging comes on top at the slow corner
    derates = {}
    for role in ROLES:
        aging = END_OF_LIFE if role == "slow" else 0.0
        derates[role] = (round(1 - OCV, 4), round(1 + OCV + aging, 4))
        for name, roles in macro_roles.items():
            margin = TYPICAL_VIEW if roles == {"typical"} else OCV
            derates[role, name] = (round(1 - margin, 4), round(1 + margin + aging, 4))
    for key, (early, late) in derates.items():
        if early > 1 - OCV or late < 1 + OCV:
            raise SetupError(f"derate {key} ({early}, {late}) is looser than {OCV:.0%} OCV")

    # clock trunk layers
    layers, order = lef_layers(platform / "lef" / "asap7_tech_1x_201209.lef")
    config = platform / "config.mk"
    lowest_clock = make_setting(config, "MIN_CLK_ROUTING_LAYER")
    highest_signal = make_setting(config, "MAX_ROUTING_LAYER")
    top_layer = limits.get("routing", {}).get("top_layer", highest_signal)
    for name in (lowest_clock, highest_signal, top_layer, *TRUNK_LAYERS):
        if name not in layers or layers[name]["type"] != "ROUTING":
            raise SetupError(f"{name} is no routing layer of the technology LEF")
    bottom, top = order.index(lowest_clock), min(order.index(highest_signal), order.index(top_layer))
    for name in TRUNK_LAYERS:
        if not bottom <= order.index(name) <= top:
            raise SetupError(f"trunk layer {name} lies outside the kit's clock layers {lowest_clock} to {highest_signal}")
    if len({layers[name].get("direction") for name in TRUNK_LAYERS}) != 2:
        raise SetupError(f"trunk layers {' '.join(TRUNK_LAYERS)} do not run both ways")

    lines = [
        f"# Generated by flow/derive_setup.py from {platform}. Do not edit: rerun the script.",
        "",
        "namespace eval ::automotive {}",
        "",
        "# kit limits, ps",
        f"set ::automotive::kit_max_transition(cells) {kit_cells:g}",
    ]
    lines += [f"set ::automotive::kit_max_transition({name}) {value:g}" for name, value in kit_macros.items()]
    lines += [
        "",
        "# transition limits, ps",
        f"set ::automotive::max_transition(data) {DATA_TRANSITION_PS}",
        f"set ::automotive::max_transition(clock) {CLOCK_TRANSITION_PS}",
        "",
        "# derates by corner role",
    ]
    for role in ROLES:
        early, late = derates[role]
        lines.append(f"set ::automotive::derate({role}) {{early {early:g} late {late:g}}}")
    lines += ["", "# macros with a typical view only"]
    typical_only = sorted(name for name, roles in macro_roles.items() if roles == {"typical"})
    lines.append(f"set ::automotive::typical_only_macros {{{' '.join(typical_only)}}}")
    for name in sorted(macro_roles):
        for role in ROLES:
            early, late = derates[role, name]
            lines.append(f"set ::automotive::macro_derate({name},{role}) {{early {early:g} late {late:g}}}")

    # The LEF's width table and the deck's even-multiple rule bar a plain double width on M6 and M7,
    # so the trunk takes the narrowest legal width of at least twice the minimum.
    lines += ["", "# clock trunk, root to leaf drivers", f"set ::automotive::clock_trunk_layers {{{' '.join(TRUNK_LAYERS)}}}"]
    for name in TRUNK_LAYERS:
        layer = layers[name]
        width, spacing = float(layer["width"]), float(layer["spacing"])
        legal = [value for value in layer["widths"] or [2 * width] if value >= 2 * width - 1e-9]
        if not legal:
            raise SetupError(f"{name} has no legal width of twice its minimum")
        trunk_width = min(legal)
        lines.append(f"set ::automotive::clock_trunk_rule({name}) {{width {trunk_width:.3f} spacing {2 * spacing:.3f}"
                     f" direction {layer['direction'].lower()}}}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--limits", type=Path, default=Path("signoff/apurimac_l2.limits.toml"))
    parser.add_argument("--out", type=Path, default=Path("build/setup"), help="folder for automotive.tcl")
    options = parser.parse_args()

    try:
        if not options.platform.is_dir():
            raise SetupError(f"no kit at {options.platform}")
        text = derive(options.platform, options.limits)
    except SetupError as error:
        sys.exit(f"derive_setup: {error}")

    output = options.out / "automotive.tcl"
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    print(f"derive_setup: wrote {output}")


if __name__ == "__main__":
    main()
