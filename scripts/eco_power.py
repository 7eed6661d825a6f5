"""Power of a functional ECO against its start: the ECO's power figure must not exceed the start's
figure plus what the new cells draw in the ECO's own power run (its instance report).

Run with openroad -python: eco_power.py START.odb FINAL.odb POWER_DIR START_MW [LABEL]
POWER_DIR is a sign-off run's folder, with report.json and power/instances.tsv.
"""

import csv
import json
import os
import sys

import odb


def names(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return {inst.getName().replace('\\', '') for inst in db.getChip().getBlock().getInsts()
            if not inst.getMaster().getName().startswith('sg13g2_fill')}


start_path, final_path, run_dir, start_mw = sys.argv[1:5]
instances_path = os.path.join(run_dir, 'power', 'instances.tsv')
with open(os.path.join(run_dir, 'report.json')) as report:
    power_mw = json.load(report)['figures']['power_mw']
label = sys.argv[5] if len(sys.argv) > 5 else 'power'
added = names(final_path) - names(start_path)

total_w = 0.0
added_w = 0.0
found = set()
with open(instances_path) as table:
    for row in csv.DictReader(table, delimiter='\t'):
        total_w += float(row['total_w'])
        name = row['instance'].replace('\\', '')
        if name in added:
            added_w += float(row['total_w'])
            found.add(name)

missing = added - found
limit_mw = float(start_mw) + added_w * 1e3
print(f'{label}: {len(added)} new cells draw {added_w * 1e3:.3f} mW ({len(missing)} not in the report)')
print(f'{label}: {power_mw:.3f} mW ({total_w * 1e3:.3f} mW of the level\'s own cells), limit '
      f'{float(start_mw):.2f} + {added_w * 1e3:.3f} = {limit_mw:.3f} mW')
if missing:
    print(f'{label}: FAIL, new cells missing from the instance report: {sorted(missing)[:10]}')
    sys.exit(1)
if power_mw > limit_mw:
    print(f'{label}: FAIL, over the limit')
    sys.exit(1)
print(f'{label}: pass')
