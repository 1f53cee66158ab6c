# ============================================================================
# identification.py
# BUILD_ID and BUILD_STATE of the image under test
# ============================================================================

import json
import os

VARIABLE = "READOUT_BUILD_ID_FILE"
STATES = (0, 1, 2)


class Unavailable(Exception):
    pass


def load():
    """Return {"build_id", "build_state"} from the file named by READOUT_BUILD_ID_FILE.

    The file is the build_id.json that the synthesis or simulation build
    wrote with the image. A missing variable or file, or a value out of range,
    raises Unavailable.
    """
    path = os.environ.get(VARIABLE)
    if not path:
        raise Unavailable(f"{VARIABLE} is not set, so BUILD_ID and BUILD_STATE cannot be predicted")
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unavailable(f"cannot read {VARIABLE}={path}: {error}")
    if not isinstance(data, dict):
        raise Unavailable(f"{path} holds no JSON object")
    values = {}
    for key in ("build_id", "build_state"):
        value = data.get(key)
        if not isinstance(value, int) or isinstance(value, bool):
            raise Unavailable(f"{path}: '{key}' is missing or not an integer")
        values[key] = value
    if not 0 <= values["build_id"] < 1 << 32 or values["build_state"] not in STATES:
        raise Unavailable(f"{path}: BUILD_ID {values['build_id']} or BUILD_STATE {values['build_state']} "
                          "out of range")
    return values
