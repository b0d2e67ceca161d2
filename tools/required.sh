#!/bin/sh
# the installed commands that the build names through tools.mk, and the sign-off command
status=0
for tool in signoff gatesyn laypnr eqcheck poppy openroad klayout yosys z3 sby yosys-abc; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; status=1; }
done
exit $status
