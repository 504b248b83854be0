#!/usr/bin/env python3
"""Logic cells by unit from the hierarchical synthesis statistics (reports/synth_stat.txt).

Writes the reStructuredText table that doc/spec.rst includes. Logic cells are the standard cells of
synthesis without its buffers (sg13g2_buf_*) and tie cells, and without pads and memory macros.
Flip-flops are the cells whose name holds 'dfrbp'. The script fails on a module header, cell row or
unit that it cannot place, and when the units do not add up to the whole netlist.

usage: size_split.py SYNTH_STAT OUT.inc BUILD_NAME
"""
import re
import sys

# Unit rows: title, instances as written in the table, path patterns below u_core
UNITS = [
    ("Correlator bank", "``u_correlator``", [r"u_correlator"]),
    ("Viterbi decoder", "``u_viterbi``", [r"u_viterbi"]),
    ("Preamble and mode detector", "``u_detector``", [r"u_detector"]),
    ("FFT with derotator", "``u_fft``", [r"u_fft"]),
    ("Demodulation control and fine offset", "``u_demod``", [r"u_demod"]),
    ("Capture", "``u_capture``", [r"u_capture"]),
    ("Soft demapper and deinterleaver", "``u_demapper``", [r"u_demapper"]),
    ("Memory wrappers (12)", "``g_hist[*].u_hist``, ``u_fft_buf*``, ``u_surv_mem``, ``u_ctx_mem``",
     [r"g_hist\[\d+\]\.u_hist", r"u_fft_buf\d", r"u_surv_mem", r"u_ctx_mem"]),
    ("TAP and memory BIST", "``u_tap``, ``u_mbist``", [r"u_tap", r"u_mbist"]),
    ("Host interface", "``u_host``", [r"u_host"]),
    ("SPI and registers", "``u_spi``", [r"u_spi"]),
    ("Clocks, resets and top", "``u_clocks``, ``rx_core``, ``cashew_rx``", [r"u_clocks", r""]),
]

HEADER = re.compile(r"^=== (.+?) ===$")
ROW = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+)$")
CELLS = re.compile(r"^\s+(\d+)\s+\S+\s+cells$")
SKIP = re.compile(r"^\s+\d+\s+(\S+\s+)?-\s")


def fail(message):
    print(f"SIZE SPLIT FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(path):
    """Unit index of a module path such as cashew_rx.u_core.u_fft.u_angle."""
    if path == "cashew_rx":
        return len(UNITS) - 1
    if not path.startswith("cashew_rx.u_core"):
        fail(f"module path {path} is outside cashew_rx.u_core")
    rest = path[len("cashew_rx.u_core"):].lstrip(".")
    for index, (_, _, patterns) in enumerate(UNITS):
        for pattern in patterns:
            if pattern == "" and rest == "":
                return index
            if pattern and re.match(pattern + r"(\.|$)", rest):
                return index
    fail(f"module path {path} belongs to no unit")


def main():
    if len(sys.argv) != 4:
        fail("usage: size_split.py SYNTH_STAT OUT.inc BUILD_NAME")
    stat, out, build = sys.argv[1:]
    try:
        lines = open(stat).read().splitlines()
    except OSError as error:
        fail(str(error))

    cells = [0] * len(UNITS)
    flops = [0] * len(UNITS)
    all_cells = 0
    pads = macros = 0
    module = None
    local_total = None
    local_sum = 0
    modules = 0

    def close_module():
        if module is not None and local_total != local_sum:
            fail(f"module {module}: cell rows add up to {local_sum}, its cells line says {local_total}")

    for line in lines:
        header = HEADER.match(line)
        if header:
            close_module()
            name = header.group(1)
            if name == "design hierarchy":
                module = None
                break
            module = name.split("$", 1)[1] if "$" in name else name
            index = unit_of(module)
            local_total = None
            local_sum = 0
            modules += 1
            continue
        if module is None:
            continue
        total = CELLS.match(line)
        if total:
            local_total = int(total.group(1))
            continue
        if SKIP.match(line) or line.strip().startswith(("+", "|", "Chip area", "of which")) or not line.strip():
            continue
        row = ROW.match(line)
        if not row:
            if re.search(r"\bsg13g2_|\bRM_IHPSG13", line):
                fail(f"module {module}: unread line: {line.strip()}")
            continue
        count, cell = int(row.group(1)), row.group(3)
        if not (cell.startswith("sg13g2_") or cell.startswith("RM_IHPSG13")):
            fail(f"module {module}: unknown cell {cell}")
        local_sum += count
        all_cells += count
        if cell.startswith("sg13g2_IOPad"):
            pads += count
            continue
        if cell.startswith("RM_IHPSG13"):
            macros += count
            continue
        if re.match(r"sg13g2_(buf_\d+|tiehi|tielo)$", cell):
            continue
        cells[index] += count
        if "dfrbp" in cell:
            flops[index] += count
    else:
        fail("no design hierarchy section: the statistics end early")

    if modules == 0:
        fail("no module statistics read")
    hierarchy = [l for l in lines if re.match(r"^\s+\d+\s+\S+\s+cashew_rx$", l)]
    if len(hierarchy) != 1:
        fail("no total for cashew_rx in the design hierarchy section")
    hierarchy_total = int(hierarchy[0].split()[0])
    if hierarchy_total != all_cells:
        fail(f"modules add up to {all_cells} cells, the hierarchy total is {hierarchy_total}")
    if pads != 76 or macros != 12:
        fail(f"{pads} pads and {macros} macros, expected 76 and 12")

    logic = sum(cells)
    rows = []
    for (title, instances, _), count, flop in zip(UNITS, cells, flops):
        if count == 0:
            fail(f"unit {title} has no cells")
        rows.append((title, instances, count, flop))
    rows[:-1] = sorted(rows[:-1], key=lambda row: -row[2])

    with open(out, "w") as handle:
        handle.write(f".. Generated by scripts/size_split.py from reports/synth_stat.txt of the build of {build}"
                     " (make size-split); do not edit.\n\n")
        handle.write(f".. list-table:: Logic cells by unit, ``LANE_COUNT`` = 8, build of {build}\n")
        handle.write("   :header-rows: 1\n   :widths: 34 30 12 12 12\n\n")
        handle.write("   * - Unit\n     - Instance\n     - Cells\n     - Flip-flops\n     - Share\n")
        for title, instances, count, flop in rows:
            handle.write(f"   * - {title}\n     - {instances}\n     - {count:,}\n     - {flop:,}\n"
                         f"     - {100.0 * count / logic:.1f}%\n")
        handle.write(f"   * - Total\n     -\n     - {logic:,}\n     - {sum(flops):,}\n     -\n\n")
        handle.write(f"With the buffers and ties of synthesis the netlist has {all_cells - pads - macros:,} cells "
                     f"besides the {pads} pads and {macros} macros.\n")
    print(f"size split: {logic} logic cells, {sum(flops)} flip-flops, {all_cells - pads - macros} cells "
          f"with buffers and ties, written to {out}")


if __name__ == "__main__":
    main()
