#!/bin/bash
# Versions of the flow's tools
status=0
for tool in gatesyn laypnr poppy eqcheck; do
    if ! command -v $tool > /dev/null; then
        echo "tools: $tool is missing from this machine"
        status=1
        continue
    fi
    echo "$tool: $($tool --version 2>&1 | head -1)"
done
exit $status
