import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# each edit runs in an openroad session of its own
EDIT_PROLOGUE = """
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
"""

EDIT_EPILOGUE = """
odb.write_db(db, sys.argv[2])
"""


def run(command):
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def run_check(check, database):
    result = subprocess.run([sys.executable, check, database], capture_output=True, text=True, cwd=ROOT)
    items = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(PASS|FAIL|INFO|SKIPPED|NOT CHECKED)\s+(\S.*?)\s{2,}", line)
        if match:
            items[match.group(2)] = match.group(1)
    return result.returncode, items, result.stdout + result.stderr


def edit_database(tally, label, database, edit, script, broken):
    with open(script, "w") as handle:
        handle.write(EDIT_PROLOGUE + edit + EDIT_EPILOGUE)
    result = subprocess.run(["openroad", "-python", "-exit", "-no_splash", script, database, broken],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(broken):
        tally.bad(f"{label}: the edit did not run\n{result.stdout}{result.stderr}")
        return False
    return True


def indented(lines):
    return "      " + "\n      ".join(lines)


def give_up(message, detail=None):
    print(message)
    if detail is not None:
        print(indented(detail))
    print("0 passed, 1 failed")
    return 1


def database_argument(description, default, base=""):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("database", nargs="?", default=default)
    arguments = parser.parse_args()
    database = os.path.abspath(os.path.join(base, arguments.database))
    if not os.path.isfile(database):
        sys.exit(give_up(f"FAIL: {arguments.database} does not exist"))
    return database


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def good(self, message):
        self.passed += 1
        print(f"PASS  {message}")

    def bad(self, message, detail=None):
        self.failed += 1
        print(f"FAIL  {message}")
        if detail is not None:
            print(indented(detail))

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0
