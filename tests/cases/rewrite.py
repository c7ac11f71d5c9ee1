import argparse
import os
import sys
import tempfile
from pathlib import Path


def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("file", help="built file to damage")
    parser.add_argument("--out", help="write the damaged copy here and leave the file alone")
    return parser


def fail(message):
    print(f"{Path(sys.argv[0]).name}: {message}", file=sys.stderr)
    sys.exit(1)


# The damaged text goes to a new file that then takes the place of the old one. A built file may be a link to a
# clean result, and writing through the link would damage that result too.
def rewrite(path, out, edit):
    source = Path(path)
    target = Path(out) if out else source
    target.parent.mkdir(parents=True, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=target.parent, prefix=f".{target.name}.")
    try:
        with source.open(errors="surrogateescape") as lines, \
                os.fdopen(handle, "w", errors="surrogateescape") as written:
            for line in edit(lines):
                written.write(line)
        os.chmod(temporary, source.stat().st_mode & 0o777)
        os.replace(temporary, target)
    except BaseException:
        Path(temporary).unlink(missing_ok=True)
        raise
