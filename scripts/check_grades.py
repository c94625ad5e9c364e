#!/usr/bin/env python3
"""Compare the grade settings in each sign-off configuration's mode vars with flow/grades.mk."""
import argparse
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
CONFIGURATIONS = {
    "signoff/tsd_slice.toml": "base",
    "signoff/tsd_slice_ghz.toml": "ghz",
    "signoff/tsd_top_grade_base.toml": "base",
    "signoff/tsd_top_grade_ghz.toml": "ghz",
}


def read_grades(path):
    grades = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"GRADE\.(\w+)\.(\w+) = (\S+)", line)
        if match:
            grade, setting, value = match.groups()
            grades.setdefault(grade, {})[setting] = value
        elif line.startswith("GRADE."):
            raise SystemExit(f"check_grades: {path.name}:{number}: unparsed line: {line}")
    return grades


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grades", default=str(ROOT / "flow/grades.mk"))
    args = parser.parse_args()
    grades = read_grades(pathlib.Path(args.grades))
    misses = 0
    for name, grade in CONFIGURATIONS.items():
        if grade not in grades:
            print(f"check_grades: grade {grade} is not in {args.grades}")
            return 1
        modes = tomllib.loads((ROOT / name).read_text()).get("mode", [])
        if not modes:
            print(f"check_grades: {name} has no modes")
            return 1
        for mode in modes:
            given = mode.get("vars", {})
            # The top's SDC reads the period alone.
            wanted = grades[grade] if "slice" in name else {"TSD_CORE_PERIOD_PS": grades[grade]["TSD_CORE_PERIOD_PS"]}
            for setting, value in wanted.items():
                if given.get(setting) != value:
                    print(f"check_grades: {name} mode {mode['name']}: {setting} is {given.get(setting)}, "
                          f"grade {grade} has {value}")
                    misses += 1
            print(f"check_grades: {name} mode {mode['name']}: {len(wanted)} settings of grade {grade} compared")
    print("check_grades: pass" if not misses else f"check_grades: FAIL, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
