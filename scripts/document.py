# ============================================================================
# document.py : tables written into the reStructuredText documents
# ============================================================================

import re


def number(value):
    """A count with thousands separators, as the documents write them."""
    return f"{value:,}"


def table(caption, headers, rows, right=()):
    """A simple table under a table directive. Columns named in right are
    aligned to the right."""
    cells = [headers] + rows
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(headers))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(row):
        texts = []
        for column, width in enumerate(widths):
            text = str(row[column])
            texts.append(text.rjust(width) if headers[column] in right else text.ljust(width))
        return ("   " + " ".join(texts)).rstrip()

    lines = [f".. table:: {caption}", "", rule, line(headers), rule]
    lines += [line(row) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def replace(path, name, text):
    """Put text between the comment lines that mark the block called name.
    Both marks must stand in the document once."""
    begin = f".. generated {name}, begin"
    end = f".. generated {name}, end"
    with open(path) as source:
        content = source.read()
    pattern = re.compile(re.escape(begin) + r"\n.*?" + re.escape(end), re.S)
    if len(pattern.findall(content)) != 1:
        raise SystemExit(f"{path}: no single block between '{begin}' and '{end}'")
    content = pattern.sub(lambda _: f"{begin}\n\n{text}\n\n{end}", content)
    with open(path, "w") as output:
        output.write(content)
