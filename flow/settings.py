# ============================================================================
# settings.py : reads the layout settings in flow/settings.tcl
# ============================================================================

import re


def read(path):
    """Return the plain 'set name value' lines of a Tcl settings file as strings."""
    values = {}
    line_form = re.compile(r"^set\s+(\w+)\s+(.+?)\s*$")
    with open(path) as text:
        for line in text:
            found = line_form.match(line)
            if found:
                value = found.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                values[found.group(1)] = value
    return values


def words(value):
    """Split a Tcl list of plain words, braces dropped."""
    return value.replace("{", " ").replace("}", " ").split()
