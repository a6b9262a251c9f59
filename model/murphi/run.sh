#!/bin/sh
# Build and check the protocol models; exits non-zero if any model fails or runs past its limit.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/murphi}
threads=${MODEL_THREADS:-2}
limit=${MODEL_LIMIT_S:-300}
mkdir -p "$build"

for tool in rumur gcc timeout; do
    command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# The pipeline model also runs with a single write-back entry, where two contexts contend for it.
sed 's/^  ENTRIES: 2; /  ENTRIES: 1; /' "$here/rre_pipeline.m" > "$build/rre_pipeline_one_entry.m"
if cmp -s "$here/rre_pipeline.m" "$build/rre_pipeline_one_entry.m"; then
    echo "FAIL: could not set the pipeline model to one entry"
    exit 1
fi

check() {
    name=$1
    source=$2
    deadlock=$3
    rumur --quiet --deadlock-detection "$deadlock" --threads "$threads" --output "$build/$name.c" "$source"
    gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

    status=0
    timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
    explored=$(grep -E 'states, .* rules fired' "$build/$name.log" | tr -s ' \t' ' ' || true)
    if [ $status -eq 124 ]; then
        echo "FAIL: $name ran past ${limit} s"
        return 1
    fi
    if [ $status -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
        echo "FAIL: $name ($build/$name.log)"
        grep -E 'failed|error' "$build/$name.log" | head -5
        return 1
    fi
    echo "PASS: $name,$explored"
}

result=0
check rre_message "$here/rre_message.m" stuck || result=1
check rre_pipeline "$here/rre_pipeline.m" off || result=1
check rre_pipeline_one_entry "$build/rre_pipeline_one_entry.m" off || result=1
exit $result
