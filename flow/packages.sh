#!/usr/bin/env bash
# Debian packages that a make target needs, installed where missing
# Usage: bash flow/packages.sh PACKAGE COMMAND [PACKAGE COMMAND ...]
# Each package is installed with apt-get unless dpkg lists it as installed, and its command must then be found.
# apt-get runs as root, or through sudo where the user is not root.

set -euo pipefail

if [ $# -eq 0 ] || [ $(($# % 2)) -ne 0 ]; then
  echo "packages: give pairs of a Debian package and the command it installs" >&2
  exit 1
fi

missing=()
commands=()
while [ $# -gt 0 ]; do
  commands+=("$2")
  if ! dpkg-query -W -f '${Status}' "$1" 2>/dev/null | grep -q 'install ok installed'; then
    missing+=("$1")
  fi
  shift 2
done

if [ ${#missing[@]} -gt 0 ]; then
  if [ "$(id -u)" -eq 0 ]; then
    run=()
  elif command -v sudo > /dev/null; then
    run=(sudo)
  else
    echo "packages: ${missing[*]} not installed, and apt-get needs root or sudo" >&2
    exit 1
  fi
  echo "packages: installing ${missing[*]}"
  export DEBIAN_FRONTEND=noninteractive
  "${run[@]}" apt-get update -qq
  "${run[@]}" apt-get install -y -qq "${missing[@]}" > /dev/null
fi

for command in "${commands[@]}"; do
  if ! command -v "$command" > /dev/null; then
    echo "packages: $command not found after installing its package" >&2
    exit 1
  fi
done
