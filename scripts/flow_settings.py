import re


def read_settings(path, required=()):
    """The settings of the flow's make settings, as strings. A backslash at the end of a line
    continues it on the next, and a comment after a value is dropped. The first required name
    that the file does not set raises ValueError."""
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"^(?:export\s+)?(\w+)\s*:?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    for name in required:
        if name not in settings:
            raise ValueError(f"{path} sets no {name}")
    return settings
