# Parakeet DEF text: the sections and entries of a DEF read as lines
#
# The ECO scripts (flow/eco_merge.py, flow/eco_restore.py) edit DEF as text, since the
# router's patches and the held wiring must pass through unchanged. Each function stops the
# calling script on text that it cannot read.
import re

ENTRY = re.compile(r"^\s*- (\S+)")
# A net entry that carries wiring
WIRING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")


def sections(lines, name):
    """Yield (start, end) line indexes of each section NAME ... END NAME."""
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^%s \d+ ;" % name, line):
            start = index
        elif start is not None and line.startswith("END %s" % name):
            yield start, index
            start = None
    if start is not None:
        raise SystemExit("DEF: section %s has no end" % name)


def entries(lines, start, end):
    """Split a section's body into (name, lines) entries."""
    result = []
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if match:
            result.append([match.group(1), [line]])
        elif result:
            result[-1][1].append(line)
        elif line.strip():
            raise SystemExit("DEF: unparsed line before the first entry: %s" % line.rstrip())
    return result


def one_section(lines, name, required=True):
    """Return the one section NAME, or None where it may be absent."""
    found = list(sections(lines, name))
    if len(found) > 1:
        raise SystemExit("DEF: %d %s sections" % (len(found), name))
    if not found and required:
        raise SystemExit("DEF: no %s section" % name)
    return found[0] if found else None
