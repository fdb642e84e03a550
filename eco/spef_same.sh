#!/bin/sh
# Exit 0 when two SPEF files are equal but for their *DATE line, which each extraction rewrites;
# the ECO stages copy sign-off's extraction only when it differs in content, so that a later
# sign-off run of the same layout does not make them route again.
[ -f "$1" ] && [ -f "$2" ] || exit 1
cmp -s "$1" "$2" && exit 0
tmp="$2.same.$$"
sed '/^\*DATE /d' "$1" >"$tmp" || { rm -f "$tmp"; exit 2; }
sed '/^\*DATE /d' "$2" | cmp -s - "$tmp"
status=$?
rm -f "$tmp"
exit $status
