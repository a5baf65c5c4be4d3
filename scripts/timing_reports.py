"""Reading the line reports that the timing sessions write."""

from pathlib import Path


class ReportError(Exception):
    pass


def read_report(path, corner=None):
    """Returns the report's lines as token lists, between its corner line and its end line."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0][0] != "corner" or len(lines[0]) != 2:
        raise ReportError(f"{path}: no corner line")
    if corner and lines[0][1] != corner:
        raise ReportError(f"{path}: corner {lines[0][1]}, expected {corner}")
    if lines[-1] != ["end"]:
        raise ReportError(f"{path}: cut off before its end line")
    return lines[0][1], lines[1:-1]


def figure(lines, name, path):
    for tokens in lines:
        if tokens[:2] == ["figure", name]:
            return number(tokens[2], path)
    raise ReportError(f"{path}: no figure {name}")


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{path}: {text!r} is not a number") from None


def fields(tokens, path):
    """Reads 'key value key value ...' after a line's leading words into a dict of numbers."""
    if len(tokens) % 2:
        raise ReportError(f"{path}: odd field list {' '.join(tokens)}")
    return {key: number(value, path) for key, value in zip(tokens[0::2], tokens[1::2])}
