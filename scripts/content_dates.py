#!/usr/bin/env python3
# Dates each tracked file by its content, so that make redoes a stage only when an input changes
# A file whose content matches the last one seen gets back the date it had then, so a checkout
# leaves unchanged inputs older than their results.
import hashlib
import json
import os
import subprocess
import sys

record_path = os.path.join("build", ".content_dates.json")

try:
    listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout
except (OSError, subprocess.CalledProcessError):
    sys.exit(0)

try:
    with open(record_path) as handle:
        record = json.load(handle)
except (OSError, ValueError):
    record = {}

for path in filter(None, listing.decode().split("\0")):
    if not os.path.isfile(path) or os.path.islink(path):
        continue
    with open(path, "rb") as handle:
        digest = hashlib.sha1(handle.read()).hexdigest()
    seen = record.get(path)
    if seen and seen[0] == digest:
        if os.stat(path).st_mtime != seen[1]:
            os.utime(path, (seen[1], seen[1]))
    else:
        record[path] = [digest, os.stat(path).st_mtime]

os.makedirs(os.path.dirname(record_path), exist_ok=True)
# Makes that run side by side each write a copy of their own, and the last one stays.
scratch = "%s.%d" % (record_path, os.getpid())
with open(scratch, "w") as handle:
    json.dump(record, handle)
os.replace(scratch, record_path)
