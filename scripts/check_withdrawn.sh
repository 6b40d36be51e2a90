#!/usr/bin/env bash
# ============================================================================
# check_withdrawn.sh : fail where a withdrawn macro is named
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
names_file=$root/flow/common/withdrawn.txt

if [ $# -eq 0 ]; then
    echo "usage: $0 FILE_OR_FOLDER..." >&2
    exit 2
fi
if [ ! -s "$names_file" ]; then
    echo "check_withdrawn: no list of withdrawn macros at $names_file" >&2
    exit 2
fi

# The list itself and this script name the shapes on purpose.
status=0
for path in "$@"; do
    if [ ! -e "$path" ]; then
        echo "check_withdrawn: $path does not exist" >&2
        status=1
        continue
    fi
    while read -r name; do
        case $name in ''|'#'*) continue ;; esac
        hits=$(grep -rIl --exclude=withdrawn.txt --exclude=check_withdrawn.sh \
                    -e "$name" "$path" || true)
        if [ -n "$hits" ]; then
            echo "check_withdrawn: $name is withdrawn but named in:" >&2
            echo "$hits" | sed 's/^/  /' >&2
            status=1
        fi
    done < "$names_file"
done
exit $status
