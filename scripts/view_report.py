"""Shared reporting for the views checks: PASS and FAIL lines, notes, and unreadable inputs."""

from pathlib import Path

failures = 0


def report(passed, text):
    global failures
    if not passed:
        failures += 1
    print(("PASS " if passed else "FAIL ") + text)


def note(text):
    print("note: " + text)


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
