import json
import sys

report_path, status, out_path = sys.argv[1], int(sys.argv[2]), sys.argv[3]
try:
    report = json.load(open(report_path))
    diagnosis = report["diagnosis"]
    failing = diagnosis["failing"]
    undecided = diagnosis["undecided"]
    unmatched = diagnosis["unmatched"]
    truncated = report["comparison"]["differences_truncated"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"FAIL register diff: no diagnosis in {report_path} ({error})")

faults = []
if status not in (0, 1, 2):
    faults.append(f"eqcheck exit {status}")
if undecided or diagnosis.get("open"):
    faults.append(f"{undecided} points undecided")
if truncated or len(failing) != diagnosis["failing_found"]:
    faults.append("the list of differences is cut short")
for entry in unmatched:
    if entry["design"] != "candidate":
        faults.append(f"register {entry['register']} of the netlist before has no partner")
registers = set()
for entry in failing:
    name, _, pin = entry["candidate"].rpartition(":")
    if pin != "data" or not name:
        faults.append(f"point {entry['candidate']} is not a register's data input")
    registers.add(name)
if faults:
    for fault in faults:
        print(f"FAIL register diff: {fault}")
    sys.exit(1)
with open(out_path, "w") as out:
    out.writelines(f"{name}\n" for name in sorted(registers))
print(f"register diff: {len(registers)} registers differ, {len(unmatched)} registers are new")
