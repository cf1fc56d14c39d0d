#!/bin/bash
# Usage: layout_picture.sh LAYOUT.def PICTURE.png [WIDTH]
set -euo pipefail
export PICTURE_DEF=$1 PICTURE_PNG=$2 PICTURE_WIDTH=${3:-800}
export QT_QPA_PLATFORM=offscreen
openroad -no_splash -no_init -exit "$(dirname "$0")/layout_picture.tcl" > "${PICTURE_PNG%.png}.log" 2>&1 \
  || { tail -5 "${PICTURE_PNG%.png}.log"; exit 1; }
test -s "$PICTURE_PNG"
