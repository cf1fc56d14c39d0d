#!/bin/bash
# Usage: layout_picture.sh LAYOUT.def PICTURE.png [WIDTH]
set -euo pipefail
width=${3:-900}

# The viewer leaves out cells that come out under a pixel or so, so the layout is drawn at twice the
# width and scaled down where ImageMagick is installed.
export PICTURE_DEF=$1 PICTURE_PNG=${2%.png}.full.png PICTURE_WIDTH=$((2 * width))
export QT_QPA_PLATFORM=offscreen
openroad -no_splash -no_init -exit "$(dirname "$0")/layout_picture.tcl" > "${2%.png}.log" 2>&1 \
  || { tail -5 "${2%.png}.log"; exit 1; }
test -s "$PICTURE_PNG"
if convert -version 2>/dev/null | grep -q ImageMagick; then
  convert "$PICTURE_PNG" -resize "${width}x" -colors 64 "$2"
  rm "$PICTURE_PNG"
else
  mv "$PICTURE_PNG" "$2"
fi
