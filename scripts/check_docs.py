#!/usr/bin/env python3
# =============================================================================
# check_docs.py : reStructuredText documents parsed without warnings
# =============================================================================

import argparse
import io
import os
import subprocess
import sys
from pathlib import Path

from docutils import nodes
from docutils.core import publish_doctree
from docutils.readers.standalone import Reader

ROOT = Path(__file__).resolve().parent.parent
WARNING_LEVEL = 2

# Include, raw and csv-table files are off, so no document can pull in a file
# from outside the repository or from the network. Nothing is ever halted, so
# every message of a document is seen.
SETTINGS = {
    "report_level": WARNING_LEVEL,
    "halt_level": 5,
    "file_insertion_enabled": False,
    "raw_enabled": False,
    "_disable_config": True,
}


class CollectingReader(Reader):
    def __init__(self, messages):
        super().__init__()
        self.messages = messages

    def new_document(self):
        document = super().new_document()
        document.reporter.attach_observer(self.messages.append)
        return document


def project_documents():
    try:
        listed = subprocess.run(["git", "ls-files", "*.rst"], cwd=ROOT, check=True,
                                capture_output=True, text=True).stdout.split()
    except (OSError, subprocess.CalledProcessError):
        listed = []
    if listed:
        return [ROOT / name for name in listed]

    found = []
    for folder, subfolders, files in os.walk(ROOT):
        subfolders[:] = sorted(name for name in subfolders if name not in ("build", ".git"))
        found += [Path(folder) / name for name in sorted(files) if name.endswith(".rst")]
    return found


def image_line(text, uri):
    for number, line in enumerate(text.splitlines(), 1):
        if "image::" in line and uri in line:
            return number
    return 0


def check_file(path):
    try:
        text = path.read_text(encoding="utf-8")
    except (OSError, UnicodeDecodeError) as error:
        return [(0, "ERROR", f"cannot be read ({error})")]

    messages = []
    try:
        doctree = publish_doctree(text, source_path=str(path), reader=CollectingReader(messages),
                                  settings_overrides=dict(SETTINGS, warning_stream=io.StringIO()))
    except Exception as error:
        return [(0, "SEVERE", f"docutils stopped ({error})")]

    problems = []
    for message in messages:
        if message["level"] >= WARNING_LEVEL:
            summary = " ".join(message.children[0].astext().split()) if message.children else ""
            problems.append((message.get("line") or 0, message["type"], summary))

    # Docutils takes an image's target on trust, so its file is looked for here
    for image in doctree.findall(nodes.image):
        uri = image["uri"]
        if "://" in uri or not (path.parent / uri).is_file():
            problems.append((image_line(text, uri), "ERROR", f'image file "{uri}" not found'))
    return sorted(problems)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*", type=Path, help="documents (default: every project .rst)")
    args = parser.parse_args()

    files = args.files or project_documents()
    if not files:
        print("no documents found")
        return 1

    count = 0
    for path in files:
        shown = os.path.relpath(path)
        for line, level, text in check_file(path):
            print(f"{shown}:{line}: {level} {text}")
            count += 1

    print(f"docs: {len(files)} files, {count} problems")
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
