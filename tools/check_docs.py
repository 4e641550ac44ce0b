#!/usr/bin/env python3
"""Documentation build check"""

import argparse
import io
import pathlib
import sys

try:
    import docutils
    import docutils.core
    import docutils.utils
except ImportError:
    print("docutils is not installed (python3 -m pip install docutils)")
    print("0 passed, 1 failed")
    sys.exit(1)

ROOT = pathlib.Path(__file__).resolve().parent.parent
WARNING = docutils.utils.Reporter.WARNING_LEVEL

# The document set, every one of which must exist
DOCUMENTS = ["specification.rst", "preamble.rst", "link.rst", "interface.rst", "verification_plan.rst",
             "design_review.rst", "report_protocol_check.rst", "pinplan_table.rst", "floorplan.rst",
             "handoff.rst"]


def build(path):
    """Render one file to HTML and return the messages at warning level or above."""
    stream = io.StringIO()
    settings = {
        "report_level": WARNING,
        "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1,
        "warning_stream": stream,
        "input_encoding": "utf-8",
        "output_encoding": "unicode",
        "file_insertion_enabled": True,
        "raw_enabled": False,
        "traceback": True,
    }
    text = path.read_text(encoding="utf-8")

    # Render the whole file, includes resolved from its own folder
    docutils.core.publish_string(
        text, source_path=str(path), writer_name="html5", settings_overrides=settings)
    return [line for line in stream.getvalue().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", type=pathlib.Path,
                        help="files to check (default: every .rst file in doc/)")
    args = parser.parse_args()

    files = args.files or sorted((ROOT / "doc").glob("*.rst"))
    if not files:
        print("no documentation files found")
        print("0 passed, 1 failed")
        return 1

    print(f"docutils {docutils.__version__}")
    passed = failed = 0
    if not args.files:
        for name in DOCUMENTS:
            if not (ROOT / "doc" / name).exists():
                failed += 1
                print(f"FAIL {name} is missing from the document set")
    for path in files:
        print(f"checking {path}")
        try:
            messages = build(path)
        except Exception as error:  # a crash of the build is a failure too
            messages = [f"build failed: {type(error).__name__}: {error}"]
        if messages:
            failed += 1
            for message in messages:
                print(f"  {message}")
            print(f"FAIL {path.name}")
        else:
            passed += 1
            print(f"ok {path.name}")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
