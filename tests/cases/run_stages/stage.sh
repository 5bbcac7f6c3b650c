#!/usr/bin/env bash
# A stand-in stage for the runner's failing cases: a stage whose name starts with "bad" fails.
echo "stage $1"
case "$1" in
  bad*) exit 1 ;;
esac
exit 0
