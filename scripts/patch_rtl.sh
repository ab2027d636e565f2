#!/usr/bin/env bash
set -euo pipefail
patch_file=$1
folder=$2

rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl "$folder/rtl"
patch --quiet --forward -p1 -d "$folder" < "$patch_file"
