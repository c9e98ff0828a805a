#!/bin/sh
# a failed check run passes only when it printed its failures and every one
# of them is listed in signoff/pending as LEVEL.CHECK
level=$1
log=$2
names=$(sed -n 's/^FAIL \([a-z0-9_]*\) .*/\1/p' "$log" | sort -u)
if [ -z "$names" ]; then
  echo "FAIL $level: the check stopped without a verdict, see $log"
  exit 1
fi

status=0
for name in $names; do
  if [ -f signoff/pending ] && grep -q "^$level\.$name\([[:space:]]\|$\)" signoff/pending; then
    echo "PENDING $level.$name"
  else
    echo "FAIL $level.$name is not pending"
    status=1
  fi
done
exit $status
