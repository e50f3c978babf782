#!/usr/bin/env python3
import hashlib
import pathlib
import sys


def main():
    target = pathlib.Path(sys.argv[1])
    lines = []
    for word in sys.argv[2:]:
        path = pathlib.Path(word)
        if path.is_file():
            lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {word}")
        elif word.startswith("-"):
            lines.append(f"setting  {word[1:]}")
        else:
            sys.exit(f"stamp: {word} is missing")
    text = "\n".join(lines) + "\n"
    if not target.is_file() or target.read_text() != text:
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)


if __name__ == "__main__":
    main()
