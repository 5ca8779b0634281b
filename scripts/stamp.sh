#!/bin/sh
# ==============================================================================
# stamp.sh  rewrite a stamp only when its inputs' content changes
# ==============================================================================
# usage: stamp.sh STAMP [FILE | =SETTING]...

stamp=$1
shift

for item in "$@"; do
    case $item in
        =*) ;;
        *) [ -f "$item" ] || { echo "stamp.sh: missing input $item" >&2; exit 1; } ;;
    esac
done

digest=$(for item in "$@"; do
    case $item in
        =*) printf '%s\n' "$item" ;;
        *)  printf '%s ' "$item"; sha256sum < "$item" ;;
    esac
done | sha256sum | cut -d' ' -f1)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    mkdir -p "$(dirname "$stamp")"
    printf '%s\n' "$digest" > "$stamp"
fi
