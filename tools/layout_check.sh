#!/usr/bin/env bash
# Layout tool for the project's checks
# Usage: tools/layout_check.sh SCRIPT.tcl
set -eu
exec laypnr -exit -threads "${PNC_THREADS:-4}" "$1"
