#!/usr/bin/env python3
"""Give unchanged flow inputs back the dates of the build that used them.

The flow's make rules compare dates, and a fresh checkout dates every file now, which would rebuild every stage.
A file whose content matches the record keeps its recorded date; a changed or new file is recorded with its own.
"""
import hashlib
import json
import os
import sys

record_path = sys.argv[1]
inputs = sys.argv[2:]

try:
    with open(record_path) as handle:
        record = json.load(handle)
except FileNotFoundError:
    record = {}

for path in inputs:
    if not os.path.isfile(path):
        continue
    with open(path, 'rb') as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    known = record.get(path)
    if known and known['sha256'] == digest:
        os.utime(path, ns=(known['mtime_ns'], known['mtime_ns']))
    else:
        record[path] = {'sha256': digest, 'mtime_ns': os.stat(path).st_mtime_ns}

os.makedirs(os.path.dirname(record_path), exist_ok=True)
with open(record_path + '.new', 'w') as handle:
    json.dump(record, handle, indent=1, sort_keys=True)
os.replace(record_path + '.new', record_path)
