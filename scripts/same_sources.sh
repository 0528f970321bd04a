#!/bin/sh
# Compares the sources lines of the bump map's output with those of a sign-off configuration.
generated=$1
configuration=$2
for file in "$generated" "$configuration"; do
  if [ ! -s "$file" ]; then
    echo "FAIL bump sources: cannot run: $file is missing or empty"
    exit 2
  fi
done
status=0
for net in VDD VDD_SW VSS; do
  want=$(grep "^sources\.$net = " "$generated")
  have=$(grep "^sources\.$net = " "$configuration")
  if [ -z "$want" ]; then
    echo "FAIL bump sources: cannot run: no sources.$net in $generated"
    exit 2
  fi
  if [ "$want" != "$have" ]; then
    echo "FAIL bump sources: sources.$net differs between $generated and $configuration"
    status=1
  else
    echo "sources.$net: $(echo "$want" | grep -o '\["M9"' | wc -l) points, the same in both"
  fi
done
[ $status -eq 0 ] && echo "PASS bump sources"
exit $status
