#!/bin/sh
# usage: scripts/rows_plusargs.sh DIR TOP FILELIST ROWS
# runs ROWS_RUNNER, which takes the same arguments, with ROWS_PLUSARGS added to every row of ROWS
set -u
rows=$4
[ -n "${ROWS_RUNNER:-}" ] || { echo "rows_plusargs: ROWS_RUNNER is not set" >&2; exit 2; }
[ -n "${ROWS_PLUSARGS:-}" ] || { echo "rows_plusargs: ROWS_PLUSARGS is not set" >&2; exit 2; }
[ -s "$rows" ] || { echo "rows_plusargs: no rows in $rows" >&2; exit 2; }

extended=${rows%.txt}_plusargs.txt
awk -v extra="$ROWS_PLUSARGS" '{ print $0 " " extra }' "$rows" > "$extended" || exit 2
exec $ROWS_RUNNER "$1" "$2" "$3" "$extended"
