#!/usr/bin/env bash
# Print the digest of each routed database, its final DEF without the header
# lines, or compare them with a recorded list.
# Usage: def_digests.sh BUILD_DIR [RECORD [REVISIONS]]
# The header (VERSION to UNITS) ends before DIEAREA; what follows is the
# layout itself. Each line names a revision, its DEF and its sha256. With a
# record, every revision in it must be present and equal; with a
# comma-separated list of revisions as well, only those are compared, and the
# digests of the others are printed.
set -o pipefail
build=${1:?usage: def_digests.sh BUILD_DIR [RECORD [REVISIONS]]}
record=${2:-}
only=${3:-}
declare -A defs=([fix]=fix/flow/final.def [eco]=eco/flow/final.def [fast]=fast/flow/final.def
    [compact]=compact/flow/final.def [lp]=lp/flow/final.def [spare]=spare/flow/final.def)
revisions="fix eco fast compact lp spare"
fail() { echo "def_digests: FAIL $*"; exit 1; }
current=$(mktemp)
trap 'rm -f "$current"' EXIT
for revision in $revisions; do
    def=$build/${defs[$revision]}
    if [ ! -s "$def" ]; then
        [ -z "$record" ] && fail "no $def"
        echo "$revision ${defs[$revision]} missing" >> "$current"
        continue
    fi
    grep -q '^DIEAREA' "$def" || fail "$def has no DIEAREA line"
    digest=$(sed -n '/^DIEAREA/,$p' "$def" | sha256sum | cut -d' ' -f1) || fail "cannot read $def"
    echo "$revision ${defs[$revision]} $digest" >> "$current"
done
if [ -z "$record" ]; then
    cat "$current"
    exit 0
fi
[ -s "$record" ] || fail "no record $record"
failed=0
if [ -n "$only" ]; then
    for revision in $revisions; do
        case ",$only," in *",$revision,"*) continue ;; esac
        awk -v r="$revision" '$1 == r { print "def_digests: " $1 " not compared, now " $3 }' "$current"
    done
fi
while read -r revision def digest; do
    case $revision in ''|\#*) continue ;; esac
    if [ -n "$only" ]; then
        case ",$only," in *",$revision,"*) ;; *) continue ;; esac
    fi
    now=$(awk -v r="$revision" '$1 == r { print $3 }' "$current")
    [ -n "$now" ] || fail "revision $revision of $record is not known"
    if [ "$now" = "$digest" ]; then
        echo "def_digests: $revision same as recorded ($digest)"
    else
        echo "def_digests: $revision DIFFERS: recorded $digest, now $now"
        failed=$((failed + 1))
    fi
done < "$record"
[ $failed -eq 0 ] || fail "$failed of the recorded databases differ"
echo "def_digests: pass, every recorded database is unchanged"
