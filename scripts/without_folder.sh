#!/bin/sh
# Runs a command in a mount namespace of its own, in which FOLDER is empty
# usage: scripts/without_folder.sh FOLDER COMMAND ...

folder=$1
shift
exec unshare --mount --propagation private sh -c '
    mount -t tmpfs -o size=1m,mode=0755 hidden "$0" || exit 1
    if [ -n "$(ls -A "$0")" ]; then echo "$0 is still readable"; exit 1; fi
    exec "$@"' "$folder" "$@"
