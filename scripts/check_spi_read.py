#!/usr/bin/env python3
# SPI read timing check
"""usage: check_spi_read.py SDC VIEW.lib"""
import re
import sys

SYNC_PERIODS_FALL = 3
SYNC_PERIODS_LOAD = 4


def fail(message):
    print(f"SPI READ CHECK FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def sdc_value(text, name, path):
    found = re.search(r"^\s*set\s+" + name + r"\s+([\d.]+)\s*$", text, re.M)
    if not found:
        fail(f"no 'set {name} VALUE' in {path}")
    return float(found.group(1))


def sdc_load(text, path):
    found = re.search(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", text, re.M)
    if not found:
        fail(f"no 'set_load VALUE [all_outputs]' in {path}")
    return float(found.group(1))


def pin_block(text, pin, path):
    found = re.search(r'pin\("' + re.escape(pin) + r'"\)\s*\{', text)
    if not found:
        fail(f"{path} has no pin {pin}")
    depth = 0
    for index in range(found.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[found.end():index]
    fail(f"{path}: pin {pin} is not closed")


def timing_groups(block):
    return re.split(r"\btiming\s*\(\s*\)\s*\{", block)[1:]


def clock_group(block, kind, pin, path):
    for group in timing_groups(block):
        if re.search(r'related_pin\s*:\s*"clk_core"', group) and re.search(r"timing_type\s*:\s*" + kind, group):
            return group
    fail(f"{path}: {pin} has no {kind} arc against clk_core")


def scalar(group, name, pin, path):
    found = re.search(name + r'\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"\s*\)', group)
    if not found:
        fail(f"{path}: {pin} has no scalar {name}")
    return float(found.group(1))


def at_load(group, name, load, pin, path):
    found = re.search(name + r'\s*\([^)]*\)\s*\{\s*index_1\s*\(\s*"([^"]+)"\s*\)\s*;\s*values\s*\(\s*"([^"]+)"\s*\)',
                      group)
    if not found:
        fail(f"{path}: {pin} has no {name} table")
    index = [float(value) for value in found.group(1).split(",")]
    values = [float(value) for value in found.group(2).split(",")]
    if len(index) != len(values) or len(index) < 2:
        fail(f"{path}: the {name} table of {pin} is not a one-dimensional table")
    for low in range(len(index) - 1):
        if index[low] <= load <= index[low + 1]:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    fail(f"{path}: {load} pF lies outside the {name} table of {pin} ({index[0]} to {index[-1]} pF)")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sdc_path, view_path = sys.argv[1:]

    # Read the bounds of the mission constraints
    sdc = read(sdc_path)
    period = sdc_value(sdc, "core_period", sdc_path)
    input_bound = sdc_value(sdc, "spi_input_setup", sdc_path)
    output_bound = sdc_value(sdc, "spi_miso_delay", sdc_path)
    load = sdc_load(sdc, sdc_path)
    fall_limit = input_bound + SYNC_PERIODS_FALL * period + output_bound
    load_limit = input_bound + SYNC_PERIODS_LOAD * period + output_bound
    print(f"{sdc_path}: core period {period:.3f} ns, SPI input set-up {input_bound:.3f} ns, "
          f"clk_core to spi_miso {output_bound:.3f} ns, load {load:g} pF")
    print(f"limits: falling SCLK to MISO {fall_limit:.3f} ns, eighth rising SCLK to bit 15 {load_limit:.3f} ns")

    # Read the SPI arcs of the view
    view = read(view_path)
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pF\s*\)", view) or \
            not re.search(r'time_unit\s*:\s*"1ns"', view):
        fail(f"{view_path}: units other than 1 ns and 1 pF")
    print(f"{view_path}: reading the SPI pins")
    setups = {}
    for pin in ("spi_sclk", "spi_cs_n", "spi_mosi"):
        group = clock_group(pin_block(view, pin, view_path), "setup_rising", pin, view_path)
        setups[pin] = (scalar(group, "rise_constraint", pin, view_path),
                       scalar(group, "fall_constraint", pin, view_path))
        print(f"  {pin} set-up against clk_core: rise {setups[pin][0]:.3f} ns, fall {setups[pin][1]:.3f} ns")
    group = clock_group(pin_block(view, "spi_miso", view_path), "rising_edge", "spi_miso", view_path)
    miso = max(at_load(group, "cell_rise", load, "spi_miso", view_path),
               at_load(group, "cell_fall", load, "spi_miso", view_path))
    print(f"  clk_core to spi_miso at {load:g} pF: {miso:.3f} ns")

    # Add the synchronizer periods to each edge's set-up
    sclk_rise, sclk_fall = setups["spi_sclk"]
    fall_delay = sclk_fall + SYNC_PERIODS_FALL * period + miso
    load_delay = sclk_rise + SYNC_PERIODS_LOAD * period + miso
    print(f"falling SCLK to MISO valid: {sclk_fall:.3f} + {SYNC_PERIODS_FALL} x {period:.3f} + {miso:.3f} = "
          f"{fall_delay:.3f} ns, limit {fall_limit:.3f} ns")
    print(f"eighth rising SCLK to bit 15 valid: {sclk_rise:.3f} + {SYNC_PERIODS_LOAD} x {period:.3f} + {miso:.3f} = "
          f"{load_delay:.3f} ns, limit {load_limit:.3f} ns")

    misses = []
    if fall_delay > fall_limit:
        misses.append(f"falling SCLK to MISO {fall_delay:.3f} ns over {fall_limit:.3f} ns")
    if load_delay > load_limit:
        misses.append(f"eighth rising SCLK to bit 15 {load_delay:.3f} ns over {load_limit:.3f} ns")
    if misses:
        fail(", ".join(misses))
    print(f"SPI READ CHECK PASS: {fall_delay:.3f} ns and {load_delay:.3f} ns within {fall_limit:.3f} ns and "
          f"{load_limit:.3f} ns")


if __name__ == "__main__":
    main()
