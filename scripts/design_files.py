#!/usr/bin/env python3
import json
import sys

with open(sys.argv[1]) as text:
    design = json.load(text)
print(" ".join(design["files"]))
