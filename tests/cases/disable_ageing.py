#!/usr/bin/env python3
"""Revision B's arbiter with the forced round never due: age_full held at 0."""

import sys

path = sys.argv[1]
text = open(path).read()
line = "assign age_full = age_count == 3'd7;"
if text.count(line) != 1:
    sys.exit(f"disable_ageing: {path} has {text.count(line)} lines '{line}'")
open(path, "w").write(text.replace(line, "assign age_full = 1'b0;"))
print(f"disable_ageing: age_full held at 0 in {path}")
