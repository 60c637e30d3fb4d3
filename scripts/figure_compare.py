"""Sign-off figures of two runs side by side, as a reStructuredText table.

Reads the report.json that `signoff run` writes into its output folder, for the run
before a change and the run after it, and prints one row for each figure named below
with both values and the difference. A figure that either report lacks stops the script,
so that a table never shows a blank for a figure that was not measured.

usage: figure_compare.py BEFORE_REPORT AFTER_REPORT BEFORE_LABEL AFTER_LABEL
"""
import json
import sys

# figure, label, scale to the shown unit, decimals
FIGURES = [
    ("setup_slack_func_SS_ns", "Setup, functional mode, SS (ps)", 1000, 1),
    ("setup_slack_shift_SS_ns", "Setup, shift mode, SS (ps)", 1000, 1),
    ("hold_slack_func_SS_ns", "Hold, functional mode, SS (ps)", 1000, 1),
    ("hold_slack_func_TT_ns", "Hold, functional mode, TT (ps)", 1000, 1),
    ("hold_slack_func_FF_ns", "Hold, functional mode, FF (ps)", 1000, 1),
    ("hold_slack_shift_SS_ns", "Hold, shift mode, SS (ps)", 1000, 1),
    ("hold_slack_shift_TT_ns", "Hold, shift mode, TT (ps)", 1000, 1),
    ("hold_slack_shift_FF_ns", "Hold, shift mode, FF (ps)", 1000, 1),
    ("clock_slew_ps", "Worst clock-pin slew, TT (ps)", 1, 1),
    ("clock_skew_ns", "Clock skew (ps)", 1000, 1),
    ("port_skew_ns", "Port-register skew (ps)", 1000, 1),
    ("clock_latency_ns", "Clock latency (ps)", 1000, 1),
    ("synth_cells", "Synthesized cells", 1, 0),
    ("registers", "Registers", 1, 0),
    ("placed_cells", "Placed cells", 1, 0),
    ("cell_area_um2", "Cell area (um2)", 1, 1),
    ("utilisation_pct", "Utilization (%)", 1, 2),
    ("wire_length_um", "Wire length (um)", 1, 0),
    ("vias", "Vias", 1, 0),
    ("wire_length_M7_um", "Wire on M7 (um)", 1, 0),
    ("router_violations", "Router violations", 1, 0),
    ("drc_violations", "DRC violations", 1, 0),
    ("power_mw", "Power on the workload, TT (mW)", 1, 2),
    ("clock_power_mw", "Clock power (mW)", 1, 2),
    ("leakage_power_mw", "Leakage (mW)", 1, 3),
    ("ir_drop_mv", "Static IR drop (mV)", 1, 3),
    ("ir_drop_pct", "Static IR drop (% of 0.7 V)", 1, 3),
    ("timed_endpoints", "Timed endpoints", 1, 0),
    ("bench_data_beats_per_cycle", "Data beats a cycle", 1, 4),
]


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    before_path, after_path, before_label, after_label = sys.argv[1:]
    before = json.load(open(before_path))["figures"]
    after = json.load(open(after_path))["figures"]
    rows = []
    for key, label, scale, decimals in FIGURES:
        for name, figures in (("before", before), ("after", after)):
            if key not in figures or figures[key] is None:
                raise SystemExit(f"figure-compare: {name} report has no figure {key}")
        old = figures_value(before[key], scale)
        new = figures_value(after[key], scale)
        rows.append((label, f"{old:,.{decimals}f}", f"{new:,.{decimals}f}", f"{new - old:+,.{decimals}f}"))
    header = ("Figure", before_label, after_label, "Change")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def figures_value(value, scale):
    return float(value) * scale


if __name__ == "__main__":
    main()
