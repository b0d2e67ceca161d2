#!/bin/sh
# the programs, Python packages, kit and history that make test, make signoff and make release use
status=0

missing() {
  echo "missing prerequisite: $1"
  status=1
}

# sign-off, synthesis, layout, simulation, equivalence and the open tools
for tool in signoff gatesyn laypnr poppy eqcheck openroad klayout yosys yosys-abc sby yices-smt2 z3; do
  command -v "$tool" > /dev/null || missing "program $tool"
done

# build programs
for tool in make git patch sha256sum python3; do
  command -v "$tool" > /dev/null || missing "program $tool"
done

# python packages: pytest for the reference model's self-tests, klayout for the GDS merge
python3 -c "import pytest" 2> /dev/null || missing "Python package pytest for python3 (python3 -m pip install pytest)"
${PYTHON_EXE:-python3} -c "import klayout.db" 2> /dev/null || missing "Python package klayout for ${PYTHON_EXE:-python3} (set PYTHON_EXE to a Python that has it)"

# kit and flow platform
[ -d "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell" ] || missing "IHP SG13G2 kit under PDK_ROOT (${PDK_ROOT:-/opt/pdk})"
[ -d "${FLOW_HOME:-/nonexistent}/platforms/ihp-sg13g2" ] || missing "flow platform ihp-sg13g2 under FLOW_HOME (${FLOW_HOME:-unset})"

# the trace comparison across the RTL history, in make signoff and make release, checks out old trees
if [ "${1:-}" = --history ] && command -v git > /dev/null; then
  [ "$(git rev-parse --is-shallow-repository 2> /dev/null)" = false ] || missing "whole git history (git fetch --unshallow)"
fi

[ $status -eq 0 ] && echo "prerequisites: all found" || echo "prerequisites: missing, see README.rst, Building and testing"
exit $status
