#!/bin/sh
# Content stamp of a stage's inputs

set -eu

if [ $# -lt 2 ]; then
    echo "content_stamp: usage: content_stamp.sh STAMP [--text WORDS] FILE..." >&2
    exit 2
fi
stamp=$1
shift
text=""
if [ "$1" = "--text" ]; then
    text=$2
    shift 2
fi

# Refuse a missing input, so that a stage never passes on what it could not read
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "content_stamp: $stamp: missing input $file" >&2
        exit 1
    fi
done

# Digest the text, then each input's name and content
digest=$( {
    printf 'text %s\n' "$text"
    for file in "$@"; do
        printf '%s  %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
    done
} | sha256sum | cut -d' ' -f1 )

# Rewrite the stamp only on a new digest, so that make redoes a stage on new content and never on new dates
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$digest" > "$stamp.new"
mv "$stamp.new" "$stamp"
echo "content_stamp: $stamp: inputs changed"
