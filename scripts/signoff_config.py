import os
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
