#!/bin/sh
# usage: expect_failure.sh BUILD_DIR VARIANT_LIST NAME
# Builds the named variant of a model and passes only when its verifier
# reports the expected failure.
set -u
build=$1
list=$2
name=$3
here=$(dirname "$0")

line=$(grep "^$name :: " "$list")
if [ -z "$line" ]; then
    echo "$name: not in $list"
    exit 1
fi
rest=${line#* :: }
model=${rest%% :: *}
rest=${rest#* :: }
message=${rest%% :: *}
edit=${rest#* :: }

source_file=$here/$model.m
variant=$build/$name
sed -e "$edit" "$source_file" > "$variant.m" || exit 1
if cmp -s "$source_file" "$variant.m"; then
    echo "$name: the edit changed nothing in $model.m"
    exit 1
fi

# one thread gives the shortest counterexample and the same one on every run
${RUMUR:-rumur} --threads 1 --output "$variant.c" "$variant.m" || exit 1
${CC:-cc} -O2 -mcx16 -o "$variant" "$variant.c" -lpthread || exit 1
timeout "${LIMIT:-300}" "$variant" > "$variant.log" 2>&1
status=$?

if [ $status -eq 0 ]; then
    echo "$name: FAIL, no error found (expected: $message)"
    exit 1
fi
if [ $status -ne 1 ]; then
    echo "$name: FAIL, verifier ended with status $status (124 is the time limit)"
    exit 1
fi
found=$(awk '/liveness property .* violated/ { sub(/^[ \t]+/, ""); print; exit }
             /error trace for the error/ { take = 1; next }
             take && NF { sub(/^[ \t]+/, ""); print; exit }' "$variant.log")
case $found in
    *"$message"*)
        echo "$name: fails as expected: $found"
        ;;
    *)
        echo "$name: FAIL, expected \"$message\" but found \"$found\""
        exit 1
        ;;
esac
