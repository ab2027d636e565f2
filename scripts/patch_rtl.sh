#!/usr/bin/env bash
set -euo pipefail
patch_file=$1
folder=$2
source=${3:-rtl}

rm -rf "$folder"
mkdir -p "$folder"
cp -rL "$source" "$folder/rtl"
patch --quiet --forward -p1 -d "$folder" < "$patch_file"
