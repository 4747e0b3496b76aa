"""Run the CI steps in order, stop at the first failure, and close with a count line."""
import subprocess
import sys
import time

keep_going = sys.argv[1:2] == ["--keep-going"]
pairs = sys.argv[2:] if keep_going else sys.argv[1:]
if len(pairs) % 2:
    sys.exit("usage: ci_steps.py [--keep-going] NAME COMMAND [NAME COMMAND ...]")

passed = 0
failed = 0
for name, command in zip(pairs[0::2], pairs[1::2]):
    start = time.time()
    print(f"== {name}: {command}", flush=True)
    result = subprocess.run(command, shell=True)
    minutes = (time.time() - start) / 60
    if result.returncode == 0:
        passed += 1
        print(f"== {name}: passed in {minutes:.1f} min", flush=True)
    else:
        failed += 1
        print(f"== {name}: failed with exit {result.returncode} after {minutes:.1f} min", flush=True)
        if not keep_going:
            break

skipped = len(pairs) // 2 - passed - failed
print(f"ci: {passed} passed, {failed} failed" + (f", {skipped} skipped" if skipped else ""))
sys.exit(1 if failed or skipped else 0)
