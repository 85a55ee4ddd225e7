"""Say whether the lane's last full sign-off run passed on the lane layout that is built now.

The top's DRC with the kit's extra rules takes a lane as a black box only where an earlier run of the lane
passed on that same GDS file; otherwise it streams the four lanes into the checked layout and runs every
rule over them flat, which took hours. Exit 0 when the run's report says PASS and names the GDS with the
hash that the file has now, 1 otherwise, with the reason.

Usage: lane_run_passed.py REPORT_JSON LANE_GDS
"""

import hashlib
import json
import sys


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    report_path, gds_path = sys.argv[1:]
    try:
        with open(report_path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        print(f"lane run: FAIL, no readable report {report_path}: {error}")
        return 1
    verdict = report.get("verdict")
    recorded = report.get("inputs", {}).get(gds_path)
    try:
        with open(gds_path, "rb") as file:
            digest = hashlib.sha256(file.read()).hexdigest()
    except OSError as error:
        print(f"lane run: FAIL, no lane layout {gds_path}: {error}")
        return 1
    if verdict != "PASS":
        print(f"lane run: FAIL, {report_path} says {verdict}, not PASS")
        return 1
    if recorded != digest:
        print(f"lane run: FAIL, {report_path} passed on another {gds_path} than the one built now")
        return 1
    print(f"lane run: PASS on this {gds_path} ({report_path})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
