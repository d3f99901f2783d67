import sys

failures = []
lines = []


def say(text=""):
    lines.append(text)


def fail(what):
    failures.append(what)
    say(f"FAIL {what}")


def finish(name, report):
    say(f"{name}: {len(failures)} failures" if failures else f"{name}: pass")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if report:
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text(text)
    sys.exit(1 if failures else 0)
