#!/usr/bin/env python3
# ============================================================================
# check_handoff_sdc.py : delivered constraints read by a plain timer
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import tempfile

from layout_db import CheckError, run

# ----------------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------------
# source is refused, since the receiver's timer has none of the files that a
# sourced path names. Every port delay passes through the two commands that
# are wrapped below, which count it.
SESSION = r"""
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

proc source {args} {
    error "source $args: the receiver has no such file"
}

# port delays
array set delays {input 0 output 0 referenced 0}
set ports {}
foreach side {input output} {
    rename ::sta::set_${side}_delay_cmd ::sta::plain_${side}_delay_cmd
    proc ::sta::set_${side}_delay_cmd {pin edge clock clock_edge reference args} [string map [list SIDE $side] {
        incr ::delays(SIDE)
        if {$reference ne "NULL"} {
            incr ::delays(referenced)
        }
        dict set ::ports [sta::get_full_name $pin] 1
        ::sta::plain_SIDE_delay_cmd $pin $edge $clock $clock_edge $reference {*}$args
    }]
}

puts "session: reading"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    puts "session: error: $message"
    exit 1
}
puts "session: read"
puts "session: delays $delays(input) $delays(output) [dict size $ports] $delays(referenced)"
"""


def clean_environment(work):
    # Only the system's search path, less any folder of the sign-off install
    signoff = shutil.which("signoff")
    install = os.path.dirname(os.path.dirname(os.path.realpath(signoff))) if signoff else None
    folders = [folder for folder in os.environ.get("PATH", "").split(os.pathsep)
               if folder and not (install and os.path.realpath(folder).startswith(install))]
    return {"PATH": os.pathsep.join(folders), "HOME": work}


def check(sdc, netlist, top, libs, work):
    name = os.path.join(os.path.basename(os.path.dirname(sdc)), os.path.basename(sdc))

    problems = []
    with open(sdc) as handle:
        sourced = [number for number, line in enumerate(handle, 1) if re.match(r"\s*source\b", line)]
    if sourced:
        problems.append(f"source on line {', '.join(map(str, sourced))}")

    script = os.path.join(work, "session.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION)
    environment = clean_environment(work)
    environment.update(CHECK_LIBS=" ".join(libs), CHECK_NETLIST=netlist, CHECK_TOP=top, CHECK_SDC=sdc)
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], cwd=work, env=environment,
                                capture_output=True, text=True, timeout=900)
    except FileNotFoundError:
        raise CheckError("the timer (sta) is not on the path")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name}: the timer ran past 15 minutes")

    # An error stops the session, so the messages before it and its count
    # are looked at only after a clean read.
    output = result.stdout + result.stderr
    read = re.search(r"^session: reading$(.*?)^session: read$", output, re.M | re.S)
    counts = re.search(r"^session: delays (\d+) (\d+) (\d+) (\d+)$", output, re.M)
    failure = re.search(r"^session: error: (.*)$", output, re.M)
    if failure:
        problems.append(failure.group(1))
    elif result.returncode != 0:
        problems.append(f"the timer stopped with exit code {result.returncode}: {output[-300:]}")
    elif not read or not counts:
        problems.append(f"the timer gave no count of port delays: {output[-300:]}")
    else:
        messages = [line for line in read.group(1).splitlines() if re.match(r"(Warning|Error)", line)]
        if messages:
            problems.append(f"{len(messages)} messages while reading, the first: {messages[0]}")
        if not int(counts.group(3)):
            problems.append("no port delay was read")

    if problems:
        raise CheckError(f"{name}: " + "; ".join(problems))
    inputs, outputs, ports, referenced = map(int, counts.groups())
    print(f"{name:<26} {inputs:6d} input and {outputs:6d} output delays on {ports:5d} ports, "
          f"{referenced:6d} against a reference pin  PASS")


def main():
    parser = argparse.ArgumentParser(description="Read delivered SDC files into a plain timer, one session each.")
    parser.add_argument("--top", required=True, help="module name of the level")
    parser.add_argument("--netlist", required=True, help="delivered netlist of the level")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files that the netlist links to")
    parser.add_argument("--sdc", nargs="+", required=True, help="delivered SDC files")
    arguments = parser.parse_args()

    for path in [arguments.netlist] + arguments.libs + arguments.sdc:
        if not os.path.isfile(path):
            raise CheckError(f"not found: {path}")

    failed = 0
    for sdc in arguments.sdc:
        with tempfile.TemporaryDirectory() as work:
            try:
                check(os.path.abspath(sdc), os.path.abspath(arguments.netlist), arguments.top,
                      [os.path.abspath(lib) for lib in arguments.libs], work)
            except CheckError as error:
                print(f"FAIL: {error}")
                failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    run(main)
