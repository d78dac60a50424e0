#!/usr/bin/env bash
set -o pipefail

cases=$1
build=$2
flags=$3
failures=0
count=0

while read -r model setting message; do
  [[ -z $model || $model == \#* ]] && continue
  name=${setting%%=*}
  value=${setting#*=}
  tag=${model}_${name,,}_${value}
  count=$((count + 1))

  sed -E "s/^(  ${name}: )[0-9]+;/\1${value};/" "model/${model}.m" > "${build}/${tag}.m"
  if cmp -s "model/${model}.m" "${build}/${tag}.m"; then
    echo "FAIL ${tag}: no constant ${name} in model/${model}.m"
    failures=$((failures + 1))
    continue
  fi

  rumur ${flags} --output "${build}/${tag}.c" "${build}/${tag}.m" \
    && cc -O2 -mcx16 -o "${build}/${tag}" "${build}/${tag}.c" -lpthread \
    || { echo "FAIL ${tag}: does not build"; failures=$((failures + 1)); continue; }

  timeout 300 "${build}/${tag}" > "${build}/${tag}.log" 2>&1
  status=$?
  if [[ $status -eq 1 ]] && grep -qF "$message" "${build}/${tag}.log"; then
    echo "ok   ${tag}: $(grep -m1 -F "$message" "${build}/${tag}.log" | sed 's/^[[:space:]]*//')"
  else
    echo "FAIL ${tag}: exit ${status}, expected \"${message}\""
    failures=$((failures + 1))
  fi
done < "$cases"

echo "faults: $((count - failures)) passed, ${failures} failed"
[[ $count -gt 0 && $failures -eq 0 ]]
