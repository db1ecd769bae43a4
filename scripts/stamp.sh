#!/bin/sh
# =====================================================================
# stamp.sh   Content stamp of a stage's inputs
# =====================================================================

# stamp.sh STAMP FILE...
# The stamp is rewritten only when the content of the inputs changed, so
# that make reruns a stage on new content and never on a new date alone.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new" || { rm -f "$stamp.new"; exit 1; }
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
