# ============================================================================
# results.py  Result lines of the project's own checks
# ============================================================================

import pathlib
import sys


class Results:
    """Lines of 'PASS key text', 'FAIL key text' or 'NOTE key text'. A
    FAIL line can stand as a pending row 'key  text'."""

    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.lines = []

    def note(self, key, text):
        self.lines.append(f"NOTE {key} {text}")

    def judge(self, key, passed, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {key} {text}")

    def cannot_run(self, key, reason):
        self.lines.append(f"FAIL {key} did not run: {reason}")
        self.close()

    def close(self):
        self.path.write_text("".join(line + "\n" for line in self.lines))
        for line in self.lines:
            print(line)
        sys.exit(1 if any(line.startswith("FAIL") for line in self.lines) else 0)
