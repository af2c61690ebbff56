#!/usr/bin/env python3
import json
import os
import shutil
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_groups.py")

# instance, cell, internal, switching, leakage in watts, group in clocks.log
INSTANCES = [
    ("u_requant.s1_tag[0]$_DFFE_PP0P_", "sg13g2_sdfrbpq_1", 4.1e-4, 1.2e-4, 3.0e-8, "sequential"),
    ("u_requant.s2_tag[0]$_DFFE_PP0P_", "sg13g2_sdfrbpq_1", 3.9e-4, 1.0e-4, 3.0e-8, "sequential"),
    ("u_dequant.out_entry[0][0]$_DFFE_PP0P_", "sg13g2_sdfrbpq_2", 5.2e-4, 2.1e-4, 4.0e-8, "sequential"),
    ("u_regs.ack_error$_DFF_PP0_", "sg13g2_sdfrbpq_1", 2.0e-4, 0.6e-4, 3.0e-8, "sequential"),
    ("scan_lockup_latch", "sg13g2_dllrq_1", 1.0e-5, 0.2e-5, 2.0e-8, "sequential"),
    ("u_matrix_store.u_matrix.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", 7.1e-3, 0.9e-3, 1.5e-5, "sequential"),
    ("clkbuf_0_clk", "sg13g2_buf_16", 1.1e-3, 0.4e-3, 2.0e-7, "clock"),
    ("clkbuf_leaf_3_clk", "sg13g2_buf_4", 6.0e-4, 3.0e-4, 3.0e-8, "clock"),
    ("u_tile_clock_gate.u_cell", "sg13g2_slgcp_1", 5.0e-6, 1.0e-6, 1.0e-8, "clock"),
    ("spare_0_clock", "sg13g2_buf_4", 4.0e-6, 2.0e-6, 3.0e-8, "clock"),
    ("spare_0_0", "sg13g2_sdfrbpq_1", 5.0e-6, 0.0, 3.0e-8, "sequential"),
    ("spare_0_tie_0", "sg13g2_tielo", 0.0, 0.0, 1.0e-9, None),
    ("u_requant.u_round.add_3", "sg13g2_xor2_1", 3.0e-5, 4.0e-5, 1.0e-8, None),
    ("_070142_", "sg13g2_a22oi_1", 2.0e-5, 3.0e-5, 1.0e-8, None),
    ("load_slew65645", "sg13g2_buf_2", 6.0e-5, 8.0e-5, 2.0e-8, None),
    ("FILLER_0_0", "sg13g2_fill_8", 0.0, 0.0, 0.0, None),
    ("DECAP_1", "sg13g2_decap_8", 0.0, 0.0, 7.2e-10, None),
    ("ANTENNA_1", "sg13g2_antennanp", -7.7e-16, 0.0, 4.3e-12, None),
]
MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def figures(instances):
    def total(row):
        return row[2] + row[3] + row[4]

    groups = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "macro": 0.0}
    for row in instances:
        key = "macro" if row[1] == MACRO else row[5] or "combinational"
        groups[key] += total(row) * 1e3
    result = {f"{key}_power_mw": value for key, value in groups.items()}
    result.update({
        "power_mw": sum(total(row) for row in instances) * 1e3,
        "internal_power_mw": sum(row[2] for row in instances) * 1e3,
        "switching_power_mw": sum(row[3] for row in instances) * 1e3,
        "leakage_power_mw": sum(row[4] for row in instances) * 1e3,
        "pad_power_mw": 0.0,
        "workload_ns": 1100000.0,
    })
    return result


def write_run(folder, instances=INSTANCES, scale=1.0):
    instances = [(row[0], row[1], row[2] * scale, row[3] * scale, row[4], row[5]) for row in instances]
    os.makedirs(os.path.join(folder, "power"))
    report = {"name": "fixture", "verdict": "PARTIAL", "figures": figures(instances),
              "checks": {"power": {"status": "pass", "notes": ["activity is counted from 200000 to 1.3e+06 ns"]}}}
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
        handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, cell, internal, switching, leakage, _ in instances:
            handle.write(f"{name}\t{cell}\t{internal!r}\t{switching!r}\t{leakage!r}\t{internal + switching + leakage!r}\n")
    with open(os.path.join(folder, "power", "clocks.log"), "w") as handle:
        for name, _, _, _, _, group in instances:
            if group:
                handle.write(f"GROUP {group} {name}\n")
        handle.write("CLOCK clk 8.474000168234852e-9 6\nCLOCK hclk 1.3332999593274053e-8 1\nSCRIPT FINISHED\n")
    with open(os.path.join(folder, "power", "macro0.lib"), "w") as handle:
        handle.write(f"library(macro0) {{\n  cell({MACRO}) {{\n    area : 150000 ;\n  }}\n}}\n")


def edit(path, change):
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(change(text))


def edit_report(folder, change):
    path = os.path.join(folder, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    change(report)
    with open(path, "w") as handle:
        json.dump(report, handle)


def truncated_line(folder):
    def cut(text):
        lines = text.splitlines(keepends=True)
        lines[5] = lines[5].rsplit("\t", 1)[0] + "\n"
        return "".join(lines)
    edit(os.path.join(folder, "power", "instances.tsv"), cut)


def cut_short(folder):
    edit(os.path.join(folder, "power", "instances.tsv"), lambda text: text[:-9])


def missing_column(folder):
    def drop(text):
        return "".join("\t".join(line.split("\t")[:-1]) + "\n" for line in text.splitlines())
    edit(os.path.join(folder, "power", "instances.tsv"), drop)


def not_a_number(folder):
    def garble(text):
        lines = text.splitlines(keepends=True)
        fields = lines[3].split("\t")
        fields[2] = "n/a"
        lines[3] = "\t".join(fields)
        return "".join(lines)
    edit(os.path.join(folder, "power", "instances.tsv"), garble)


def listed_twice(folder):
    def twice(text):
        lines = text.splitlines(keepends=True)
        return "".join(lines + [lines[3]])
    edit(os.path.join(folder, "power", "instances.tsv"), twice)


def clock_off(folder):
    edit_report(folder, lambda report: report["figures"].update(clock_power_mw=report["figures"]["clock_power_mw"] + 0.2))


def total_off(folder):
    edit_report(folder, lambda report: report["figures"].update(power_mw=report["figures"]["power_mw"] * 1.01))


def figure_missing(folder):
    edit_report(folder, lambda report: report["figures"].pop("macro_power_mw"))


def no_report(folder):
    os.remove(os.path.join(folder, "report.json"))


def no_clocks(folder):
    os.remove(os.path.join(folder, "power", "clocks.log"))


def tracing_cut(folder):
    edit(os.path.join(folder, "power", "clocks.log"), lambda text: text.replace("SCRIPT FINISHED\n", ""))


def group_garbled(folder):
    edit(os.path.join(folder, "power", "clocks.log"), lambda text: text.replace("GROUP clock clkbuf_0_clk", "GROUP clock"))


def no_macro_library(folder):
    os.remove(os.path.join(folder, "power", "macro0.lib"))


def rounded(folder):
    edit_report(folder, lambda report: report["figures"].update(
        {key: round(value, 4) for key, value in report["figures"].items()}))


BAD = [
    ("truncated line", truncated_line, "fields where the header has"),
    ("file cut short", cut_short, "cut short"),
    ("missing column", missing_column, "no column total_w"),
    ("field not a number", not_a_number, "internal_w is"),
    ("instance listed twice", listed_twice, "listed twice"),
    ("clock tree off by 0.2 mW", clock_off, "clock_power_mw"),
    ("total off by 1%", total_off, "power_mw"),
    ("figure missing", figure_missing, "macro_power_mw is missing"),
    ("no report.json", no_report, "report.json"),
    ("no clocks.log", no_clocks, "clocks.log"),
    ("clock tracing cut short", tracing_cut, "did not finish"),
    ("garbled group line", group_garbled, "can't read"),
    ("no macro library", no_macro_library, "macro_power_mw"),
]


def run(folders, *options):
    return subprocess.run([sys.executable, SCRIPT, *folders, *options], capture_output=True, text=True)


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        good = os.path.join(work, "good")
        write_run(good)
        later = os.path.join(work, "later")
        write_run(later, scale=1.1)

        expected = f"{figures(INSTANCES)['power_mw']:.3f}"
        for name, folders, options, text in [
            ("good run", [good], [], expected),
            ("good run as CSV", [good], ["--csv"], "group,SRAMs,"),
            ("two runs", [good, later], [], "change %"),
        ]:
            result = run(folders, *options)
            if result.returncode == 0 and text in result.stdout:
                print(f"ok    {name}: passed")
            else:
                print(f"WRONG {name}: exit {result.returncode}\n{result.stdout}{result.stderr}")
                failures += 1

        check = os.path.join(work, "rounded")
        write_run(check)
        rounded(check)
        result = run([check])
        if result.returncode == 0:
            print("ok    figures rounded to 0.1 uW: passed")
        else:
            print(f"WRONG figures rounded to 0.1 uW: exit {result.returncode}\n{result.stderr}")
            failures += 1

        for name, mutate, text in BAD:
            folder = os.path.join(work, name.replace(" ", "_"))
            shutil.copytree(good, folder)
            mutate(folder)
            result = run([folder])
            message = result.stderr.strip().splitlines()[0] if result.stderr.strip() else ""
            if (result.returncode == 1 and message.startswith("power_groups:") and text in result.stderr
                    and "Traceback" not in result.stderr):
                print(f"ok    {name}: {message.replace(work + os.sep, '')}")
            else:
                print(f"WRONG {name}: exit {result.returncode}\n{result.stdout}{result.stderr}")
                failures += 1

            result = run([good, folder])
            if result.returncode != 1:
                print(f"WRONG {name}, as the second of two runs: exit {result.returncode}")
                failures += 1

    print(f"power groups selftest: {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
