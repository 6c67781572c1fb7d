"""Sets aside the new markers of an ECO route attempt's check that the router made again after their nets were
released and routed once more (an ECO revision's route loop, between the check and the release).

The check of the whole routed layout (flow/eco.tcl, step check) counts every marker that the start's check lacks.
The start itself, a layout that passed the sign-off's DRC, carries about 990 markers of the router's check (end of
line keep-out, corner and metal spacing, min width, shorts at pins), which the router does not count when it routes.
In run 025 the release step freed the nets of three such markers and the router routed them again to the same shapes,
marker for marker, with no violation of its own. A marker that comes back unchanged after its nets were routed again
is one the router holds legal, and releasing the same nets again cannot change it. This script moves such markers
from the attempt's report into a list of set-aside markers, which the sign-off's DRC judges with the rest of the
layout. Shorts are never set aside.

The attempt's report (reports/10_eco_drc_<n>.rpt) is kept as reports/10_eco_drc_<n>_all.rpt and rewritten with the
markers that are left, which the release step then frees as before. It is empty when none is left, and the loop then
ends. The set-aside list is reports/10_eco_check_accepted.rpt, kept across attempts.
"""

import argparse
import os
import shutil
import sys


def markers(path):
    """Markers of a check report, each as the tuple of its stripped lines"""
    found = []
    current = []
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:") and current:
                found.append(tuple(current))
                current = []
            if line:
                current.append(line)
    if current:
        found.append(tuple(current))
    for marker in found:
        if not marker[0].startswith("violation type:") or not any(line.startswith("bbox") for line in marker):
            sys.exit(f"eco_markers: cannot read the marker {marker} in {path}")
    return found


def write(path, found):
    with open(path, "w") as report:
        for marker in found:
            report.write("\n".join(marker) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="the ECO stage's reports folder")
    parser.add_argument("--attempt", required=True, type=int)
    arguments = parser.parse_args()

    current_path = os.path.join(arguments.reports, f"10_eco_drc_{arguments.attempt}.rpt")
    all_path = os.path.join(arguments.reports, f"10_eco_drc_{arguments.attempt}_all.rpt")
    previous_path = os.path.join(arguments.reports, f"10_eco_drc_{arguments.attempt - 1}_all.rpt")
    accepted_path = os.path.join(arguments.reports, "10_eco_check_accepted.rpt")

    shutil.copyfile(current_path, all_path)
    current = markers(all_path)
    if not current:
        sys.exit(f"eco_markers: no marker in {current_path}")
    accepted = markers(accepted_path) if os.path.exists(accepted_path) else []
    # The previous attempt's full list exists only when its check, and not the router, stopped it.
    previous = set(markers(previous_path)) if os.path.exists(previous_path) else set()

    known = set(accepted)
    left = []
    for marker in current:
        if marker in known:
            continue
        if marker in previous and marker[0] != "violation type: Short":
            accepted.append(marker)
            known.add(marker)
            print("set aside, made again unchanged: " + " ".join(marker))
            continue
        left.append(marker)
    write(accepted_path, accepted)
    write(current_path, left)
    print(f"attempt {arguments.attempt}: {len(current)} new markers, {len(current) - len(left)} set aside, "
          f"{len(left)} left; {len(accepted)} set aside in all")


main()
