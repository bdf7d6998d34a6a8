import os
import re
import tomllib


def load_config(path, root):
    """A sign-off configuration with the files that it includes: tables of the included files
    join the configuration's own, and arrays of tables ([[mode]], [[crossing]], ...) add up."""
    with open(path, "rb") as file:
        config = tomllib.load(file)
    for included in config.get("include", []):
        with open(os.path.join(root, included), "rb") as file:
            part = tomllib.load(file)
        for key, value in part.items():
            if isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = config[key] + value
            elif isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


def read_settings(path, names):
    """The named settings of the flow's make settings, as strings; a missing one is an error."""
    settings = {}
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^(?:export\s+)?(\w+)\s*:?=\s*(.*)$", line)
        if match and match.group(1) in names:
            settings[match.group(1)] = match.group(2).strip()
    missing = [name for name in names if name not in settings]
    if missing:
        raise ValueError(f"{path} sets no {' '.join(missing)}")
    return settings
