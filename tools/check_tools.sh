#!/bin/bash
# Design tools on the path
set -u
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad klayout; do
  if ! command -v "$tool" > /dev/null; then
    echo "tools: $tool is not installed"
    missing=1
  fi
done
exit "$missing"
