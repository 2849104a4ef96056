#!/usr/bin/env bash
# The four tools of this layer; a missing one fails the run.
set -eu
for tool in gatesyn laypnr poppy eqcheck; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
