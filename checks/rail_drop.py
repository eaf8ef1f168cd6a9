#!/usr/bin/env python3
# Static drop of each rail as the chip sees it

# rail_drop.py CLUSTER_IR BANK_IR [LIMIT_PCT] reads the voltage files that
# sign-off's ir check leaves (NET.voltage.csv, one row a supply terminal).
# For each rail it takes the top's worst drop at any partition's supply
# terminals, adds the partition's own worst drop, and fails when the sum is
# over the limit (3% of the supply, the specification's), when a file or
# column is missing, or when no partition terminal is found.

import csv
import sys

SUPPLY_VOLTS = 0.7
PARTITION_PREFIX = "u_bank"


def read_voltages(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for column in ("Instance", "Terminal", "Voltage"):
            if column not in (reader.fieldnames or []):
                raise ValueError(f"{path}: no column {column}")
        rows = [(row["Instance"], float(row["Voltage"])) for row in reader]
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def drop(volts, rail):
    # A power rail drops below the supply, a ground rail rises above 0
    return SUPPLY_VOLTS - volts if rail == "VDD" else volts


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: rail_drop.py CLUSTER_IR BANK_IR [LIMIT_PCT]")
        return 2
    cluster_ir, bank_ir = sys.argv[1], sys.argv[2]
    limit_pct = float(sys.argv[3]) if len(sys.argv) == 4 else 3.0
    status = 0
    for rail in ("VDD", "VSS"):
        try:
            top_rows = read_voltages(f"{cluster_ir}/{rail}.voltage.csv")
            bank_rows = read_voltages(f"{bank_ir}/{rail}.voltage.csv")
        except (OSError, ValueError) as error:
            print(f"rail {rail}: FAIL, cannot read: {error}")
            status = 2
            continue

        # Worst partition supply terminal at the top
        at_partitions = {}
        for instance, volts in top_rows:
            if instance.startswith(PARTITION_PREFIX):
                value = drop(volts, rail)
                at_partitions[instance] = max(value, at_partitions.get(instance, 0.0))
        if not at_partitions:
            print(f"rail {rail}: FAIL, no terminal of a partition ({PARTITION_PREFIX}*) in the top's file")
            status = 2
            continue
        worst_instance = max(at_partitions, key=at_partitions.get)
        top_drop = at_partitions[worst_instance]
        top_worst = max(drop(volts, rail) for _, volts in top_rows)
        bank_drop = max(drop(volts, rail) for _, volts in bank_rows)

        total = top_drop + bank_drop
        total_pct = 100.0 * total / SUPPLY_VOLTS
        verdict = "PASS" if total_pct <= limit_pct else "FAIL"
        if verdict == "FAIL":
            status = max(status, 1)
        print(f"rail {rail}: {verdict}, {1000 * top_drop:.2f} mV at the supply pins of {worst_instance} "
              f"(top's worst anywhere {1000 * top_worst:.2f} mV) + {1000 * bank_drop:.2f} mV inside the partition "
              f"= {1000 * total:.2f} mV, {total_pct:.2f}% of {SUPPLY_VOLTS} V (at most {limit_pct}%)")
    print(f"rail drop: {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
