#!/usr/bin/env python3
"""Run named shell steps in order, print each outcome, and close with a pass/fail count."""
import subprocess
import sys
import time

results = []
for argument in sys.argv[1:]:
    name, command = argument.split("=", 1)
    print(f"== {name}: {command}", flush=True)
    start = time.time()
    status = subprocess.call(command, shell=True)
    seconds = time.time() - start
    verdict = "PASS" if status == 0 else f"FAIL (exit {status})"
    print(f"== {name}: {verdict} in {seconds:.0f} s", flush=True)
    results.append((name, status == 0))

for name, passed in results:
    print(f"{'PASS' if passed else 'FAIL'}  {name}")
passed = sum(1 for _, ok in results if ok)
failed = len(results) - passed
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed or not results else 0)
