#!/usr/bin/env python3
# ============================================================================
# check_eco_budget.py : west-edge port paths against the ECO budgets
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import tempfile

from layout_db import CheckError, run

PARTITIONS = ["cache_bank", "ray_state"]

# ----------------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------------
SESSION = r"""
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_lef {tech}
foreach lef {{{lefs}}} {{ read_lef $lef }}
{load}
source {flow_home}/platforms/asap7/setRC.tcl
{parasitics}
set ::clock_tree_built {tree}
foreach sdc {{{sdcs}}} {{ source $sdc }}

set west_in  [get_ports -filter "direction == input"  {{trv0_* trv1_* rsp0_* rsp1_*}}]
set west_out [get_ports -filter "direction == output" {{trv0_* trv1_* rsp0_* rsp1_*}}]
foreach {{name ports side}} [list input $west_in -from output $west_out -to] {{
    set ends [find_timing_paths $side $ports -path_delay max -sort_by_slack -group_path_count 1]
    if {{[llength $ends] == 0}} {{
        puts "FIGURE $name none"
        continue
    }}
    set worst [lindex $ends 0]
    puts "FIGURE $name [format %.1f [sta::time_sta_ui [$worst slack]]] [get_full_name [[$worst vertex] pin]]"
}}
"""


def main():
    parser = argparse.ArgumentParser(description="Time the west-edge port paths against the ECO budgets.")
    parser.add_argument("--def", dest="def_file", help="placed DEF of the top (default: its global placement)")
    parser.add_argument("--verilog", help="a netlist in place of the DEF, timed without wires")
    parser.add_argument("--spef", help="extracted parasitics of the routed DEF at SS; the clocks are then propagated")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.path.join(flow_home, "platforms/asap7")
    libs = sorted(glob.glob(f"{kit}/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*"))
    libs += [f"build/{name}/views/{name}_slow.lib" for name in PARTITIONS]
    lefs = [f"{kit}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
    lefs += [f"build/{name}/views/{name}.lef" for name in PARTITIONS]
    sdcs = ["constraints/node_cache_func.sdc", "constraints/node_cache_eco_budget.sdc"]

    if arguments.verilog:
        design = arguments.verilog
        load = f"read_verilog {design}\nlink_design node_cache"
        parasitics = ""
    else:
        design = arguments.def_file or "build/node_cache/2_gpl.def"
        load = f"read_def {design}"
        parasitics = f"read_spef {arguments.spef}" if arguments.spef else "estimate_parasitics -placement"
    inputs = [design] + libs + lefs + sdcs + ([arguments.spef] if arguments.spef else [])
    for path in inputs:
        if not os.path.isfile(path):
            raise CheckError(f"not found: {path}")

    script = SESSION.format(libs=" ".join(libs), tech=f"{kit}/lef/asap7_tech_1x_201209.lef", lefs=" ".join(lefs),
                            load=load, flow_home=flow_home, parasitics=parasitics, sdcs=" ".join(sdcs),
                            tree=1 if arguments.spef else 0)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", handle.name],
                                capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        raise CheckError("the timing session ran past 30 minutes")
    finally:
        os.unlink(handle.name)
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        raise CheckError(f"the timing session stopped with exit code {result.returncode}")

    figures = dict(re.findall(r"^FIGURE (input|output) (.*)$", result.stdout, re.M))
    failed = 0
    for name, budget in (("input", "534 ps into trv*, rsp*"), ("output", "480 ps out of trv*, rsp*")):
        if name not in figures:
            raise CheckError(f"no {name} figure in the timing session's output")
        words = figures[name].split()
        if words[0] == "none":
            raise CheckError(f"no timed path on the west-edge {name}s")
        slack = float(words[0])
        verdict = slack >= 0.0
        failed += 0 if verdict else 1
        print(f"west-edge {name:<7} budget {budget:<26} worst slack {slack:8.1f} ps at {words[1]}  "
              f"{'PASS' if verdict else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    run(main)
