import argparse
import io
import os
import re
import subprocess
import sys

try:
    import docutils.core
    import docutils.nodes
    import docutils.readers.standalone
except ImportError:
    sys.exit("docs check: docutils is not installed")

LEVEL_NAMES = {2: "WARNING", 3: "ERROR", 4: "SEVERE"}
IMAGE_DIRECTIVE = re.compile(r"^\s*\.\.\s+(?:\|[^|]+\|\s+)?(?:image|figure)::\s*(\S+)\s*$")

# the damaged copies under tests/cases/docs fail on purpose and are checked by docs-check-fails
TRACKED = ["*.rst", ":(exclude)tests/cases/docs/"]


class CollectingReader(docutils.readers.standalone.Reader):

    def __init__(self, messages):
        super().__init__()
        self.messages = messages

    def new_document(self):
        document = super().new_document()
        document.reporter.attach_observer(self.messages.append)
        return document


def tracked_documents():
    listing = subprocess.run(["git", "ls-files", "-z", "--", *TRACKED], capture_output=True, text=True)
    if listing.returncode != 0:
        sys.exit(f"docs check: git ls-files failed: {listing.stderr.strip()}")
    return [path for path in listing.stdout.split("\0") if path]


def one_line(text):
    return " ".join(text.split())


def directive_lines(text):
    lines = {}
    for number, line in enumerate(text.splitlines(), 1):
        match = IMAGE_DIRECTIVE.match(line)
        if match:
            lines.setdefault(match.group(1), []).append(number)
    return lines


def check(path):
    try:
        with open(path, encoding="utf-8") as source:
            text = source.read()
    except (OSError, UnicodeDecodeError) as error:
        return [(0, "SEVERE", f"cannot read the file: {error}")]

    # nothing is printed or raised by docutils itself, and includes are refused, so every message reaches the list
    messages = []
    settings = {
        "report_level": 5,
        "halt_level": 5,
        "warning_stream": io.StringIO(),
        "file_insertion_enabled": False,
        "_disable_config": True,
    }
    try:
        document = docutils.core.publish_doctree(
            text, source_path=path, reader=CollectingReader(messages), settings_overrides=settings)
    except Exception as error:
        return [(0, "SEVERE", f"docutils failed: {type(error).__name__}: {one_line(str(error))}")]

    problems = []
    for message in messages:
        level = message["level"]
        if level < 2:
            continue
        text = one_line(message.children[0].astext()) if message.children else ""
        problems.append((message.get("line") or 0, LEVEL_NAMES.get(level, f"LEVEL{level}"), text))

    # docutils neither checks an image's path nor keeps the directive's line on every image node
    folder = os.path.dirname(path)
    lines = directive_lines(text)
    for uri in sorted({image["uri"] for image in document.findall(docutils.nodes.image)}):
        if not os.path.isfile(os.path.join(folder, uri)):
            for line in lines.get(uri, [0]):
                problems.append((line, "ERROR", f"image {uri} not found"))

    return sorted(problems, key=lambda problem: problem[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*", help="documents to check, by default every .rst file that git tracks")
    arguments = parser.parse_args()

    files = arguments.files or tracked_documents()
    if not files:
        sys.exit("docs check: no .rst file found")

    count = 0
    for path in files:
        for line, level, text in check(path):
            print(f"{path}:{line}: {level} {text}")
            count += 1

    print(f"docs check: {len(files)} files, {count} problems")
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
