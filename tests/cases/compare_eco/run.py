#!/usr/bin/env python3
# ============================================================================
# run.py : compare_eco.py on the cases of cases.toml
# ============================================================================

import os
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "..", "scripts", "compare_eco.py")


# ----------------------------------------------------------------------------
# DEF writer
# ----------------------------------------------------------------------------
def write_def(path, components):
    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN case ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        handle.write("DIEAREA ( 0 0 ) ( 200000 200000 ) ;\n")
        handle.write(f"COMPONENTS {len(components)} ;\n")
        for index, (name, master, x, y) in enumerate(components):
            # Every third one spans two lines, as a writer may split them.
            split = "\n      " if index % 3 == 0 else " "
            handle.write(f"    - {name} {master}{split}+ SOURCE TIMING + PLACED ( {x} {y} ) N ;\n")
        handle.write("END COMPONENTS\nEND DESIGN\n")


def layouts(case):
    base = [(f"buffer_{index}", "BUFx2_ASAP7_75t_R", 1080 + 540 * (index % 100), 1080 + 270 * (index // 100))
            for index in range(case["instances"])]
    base += [(f"FILLER_{index}", "FILLER_ASAP7_75t_R" if index % 2 else "TAPCELL_ASAP7_75t_R",
              1080 + 108 * index, 100000) for index in range(case["fillers"])]

    eco = list(base)
    for index in range(case["moved"]):
        name, master, x, y = eco[index]
        eco[index] = (name, master, x + 540, y)
    for index in range(case["moved"], case["moved"] + case["resized"]):
        name, master, x, y = eco[index]
        eco[index] = (name, "BUFx4_ASAP7_75t_R", x, y)
    for index in range(case["fillers_moved"]):
        name, master, x, y = eco[case["instances"] + index]
        eco[case["instances"] + index] = (name, master, x, y + 270)
    eco = eco[:case["instances"] - case["removed"]] + eco[case["instances"]:]
    eco += [(f"eco_buffer_{index}", "BUFx4_ASAP7_75t_R", 150000, 1080 + 270 * index) for index in range(case["added"])]
    return base, eco


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def main():
    work = sys.argv[1] if len(sys.argv) > 1 else "build/checks/compare_eco"
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(HERE, "cases.toml"), "rb") as handle:
        cases = tomllib.load(handle)["case"]

    passed = 0
    failed = 0
    for number, case in enumerate(cases):
        base, eco = layouts(case)
        base_def = os.path.join(work, f"case{number}_base.def")
        eco_def = os.path.join(work, f"case{number}_eco.def")
        write_def(base_def, base)
        if case.get("missing"):
            eco_def = os.path.join(work, f"case{number}_missing.def")
            if os.path.exists(eco_def):
                os.remove(eco_def)
        else:
            write_def(eco_def, eco)
        if case["level"] == "top":
            arguments = ["--top", "case_top", base_def, eco_def]
        else:
            arguments = ["--top", "case_top", base_def, base_def, "--partition", "case_partition", base_def, eco_def]
        result = subprocess.run([sys.executable, SCRIPT] + arguments, capture_output=True, text=True)
        got = "pass" if result.returncode == 0 else "fail"
        if got == case["expect"]:
            passed += 1
            print(f"ok    {case['name']}: {got}")
        else:
            failed += 1
            print(f"wrong {case['name']}: {got}, expected {case['expect']}")
            print(result.stdout + result.stderr)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
