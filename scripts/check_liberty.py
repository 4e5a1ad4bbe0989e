# Reads Liberty files back with Yosys and checks that every statement is closed.
# Run: python3 scripts/check_liberty.py LIB...
import re
import subprocess
import sys
from pathlib import Path

# Yosys and OpenSTA both accept a statement that runs to the end of its line
# without a semicolon, so such lines are looked for separately.
SIMPLE_ATTRIBUTE = re.compile(r"^\s*[A-Za-z_][\w.]*\s*:")
COMPLEX_ATTRIBUTE = re.compile(r"^\s*[A-Za-z_]\w*\s*\(.*\)\s*$")


def open_statements(path):
    problems = []
    in_comment = False
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if in_comment or line.lstrip().startswith("/*"):
            in_comment = "*/" not in line
            continue
        text = line.rstrip()
        if SIMPLE_ATTRIBUTE.match(text) or COMPLEX_ATTRIBUTE.match(text):
            if not text.endswith((";", "{", "\\")):
                problems.append(f"line {number} ends without a semicolon: {text.strip()}")
    return problems


def yosys_messages(path):
    command = ["yosys", "-q", "-p", f"read_liberty -lib {path}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        return ["yosys not found"]
    except subprocess.TimeoutExpired:
        return ["yosys timed out after 600 s"]

    # With -q Yosys prints only warnings and errors, so any output fails.
    messages = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    if result.returncode != 0 and not messages:
        messages.append(f"yosys exited with {result.returncode}")
    return [f"yosys: {message}" for message in messages]


def main():
    files = [Path(name) for name in sys.argv[1:]]
    if not files:
        print("LIBERTY CHECK FAILED: no files given")
        return 1

    failed = 0
    for path in files:
        if not path.is_file() or path.stat().st_size == 0:
            problems = ["missing or empty"]
        else:
            problems = yosys_messages(path) + open_statements(path)
        if problems:
            failed += 1
            for problem in problems[:20]:
                print(f"FAIL {path}: {problem}")
            if len(problems) > 20:
                print(f"FAIL {path}: {len(problems) - 20} more problems")
        else:
            print(f"PASS {path}")

    if failed:
        print(f"LIBERTY CHECK FAILED: {failed} of {len(files)} files")
        return 1
    print(f"LIBERTY CHECK PASSED: {len(files)} files read by Yosys")
    return 0


if __name__ == "__main__":
    sys.exit(main())
