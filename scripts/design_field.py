#!/usr/bin/env python3
# Field of a design file

import json
import sys

# Print a field, a list as words and a missing field as nothing
value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    value = value.get(key) if isinstance(value, dict) else None
if isinstance(value, list):
    print(" ".join(value))
elif value is not None:
    print(value)
