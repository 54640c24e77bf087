# ============================================================================
# generated_block.py : replace a generated block inside a document
# ============================================================================

from pathlib import Path


def replace(path, name, text, generator):
    begin = ".. begin generated %s" % name
    end = ".. end generated %s" % name
    note = ".. Written by %s; edit the generator, not this block." % generator
    document = Path(path).read_text()
    start = document.find(begin)
    stop = document.find(end)
    if start < 0 or stop < start:
        raise SystemExit("%s: no block '%s' to replace" % (path, name))
    block = "%s\n%s\n\n%s\n\n" % (begin, note, text.strip("\n"))
    Path(path).write_text(document[:start] + block + document[stop:])
