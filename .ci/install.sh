#!/bin/bash
# Packages for the checks
set -u

# Install the Debian packages that the scripts call, when missing
missing=()
for package_command in make:make python3:python3 git:git sha256sum:coreutils; do
  command_name=${package_command%%:*}
  package=${package_command##*:}
  if ! command -v "$command_name" >/dev/null; then
    missing+=("$package")
  fi
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "installing ${missing[*]}"
  apt-get update -q && apt-get install -y -q "${missing[@]}" || exit 1
fi

# Check the design tools of the machine, which no registry serves
status=0
for tool in signoff verilator openroad yosys klayout sby yices-smt2; do
  if command -v "$tool" >/dev/null; then
    echo "found $tool"
  else
    echo "missing $tool"
    status=1
  fi
done
[ -d "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2" ] || { echo "missing the IHP SG13G2 kit"; status=1; }
exit $status
