#!/bin/sh
# Fails when a tool of the flow is not on PATH
status=0
for command in signoff gatesyn laypnr poppy eqcheck openroad verilator klayout; do
    command -v "$command" > /dev/null 2>&1 || { echo "missing tool: $command"; status=1; }
done
exit $status
