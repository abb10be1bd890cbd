#!/usr/bin/env bash
# Usage: scripts/eco_base.sh LEVEL COMMIT FOLDER [--clone-only]
# Prints the path of the 6_final.odb built in FOLDER/<full hash>.
set -euo pipefail

level=${1:?level}
commit=${2:?commit}
folder=${3:?folder}
clone_only=${4:-}
root=$(git -C "$(dirname "$0")/.." rev-parse --show-toplevel)

case $level in
    dsp_tile | dsp_segment) ;;
    *) echo "eco_base: unknown level $level" >&2; exit 1 ;;
esac

# COMMIT
# The commit must be in the history of HEAD or of a branch or tag, so that a
# hash that only names a stray object is refused.
if ! sha=$(git -C "$root" rev-parse --verify --quiet "$commit^{commit}"); then
    echo "eco_base: $commit is not a commit of $root" >&2
    exit 1
fi
if ! git -C "$root" merge-base --is-ancestor "$sha" HEAD && [ -z "$(git -C "$root" for-each-ref --contains "$sha")" ]; then
    echo "eco_base: $sha is not in the history of $root" >&2
    exit 1
fi

# CLONE
clone=$folder/$sha
if [ -e "$clone" ]; then
    held=$(git -C "$clone" rev-parse --verify --quiet HEAD || true)
    if [ "$held" != "$sha" ]; then
        echo "eco_base: $clone holds ${held:-no commit}, not $sha" >&2
        exit 1
    fi
    if [ -n "$(git -C "$clone" status --porcelain --untracked-files=no)" ]; then
        echo "eco_base: the sources in $clone differ from $sha" >&2
        exit 1
    fi
else
    mkdir -p "$folder"
    rm -rf "$clone.partial"
    git clone --quiet --no-checkout "$root" "$clone.partial" >&2
    git -C "$clone.partial" checkout --quiet --detach "$sha" >&2
    mv "$clone.partial" "$clone"
fi
echo "eco_base: $level of $sha in $clone" >&2
if [ "$clone_only" = --clone-only ]; then
    exit 0
fi

# BUILD
# The same steps as the commit's own sign-off script. A finished build is
# marked, so that a second ECO from the same commit reuses it.
database=$clone/build/$level/results/asap7/$level/base/6_final.odb
stamp=$clone/build/$level.built
log=$clone/eco_base_$level.log
if [ ! -f "$stamp" ] || [ ! -f "$database" ]; then
    rm -f "$stamp"
    for file in Makefile flow/dsp_tile/tile.mk; do
        [ -f "$clone/$file" ] || { echo "eco_base: $sha has no $file" >&2; exit 1; }
    done
    echo "eco_base: building $level, see $log" >&2
    (
        cd "$clone"
        make tile-place
        make --no-print-directory -f flow/dsp_tile/tile.mk tile-final
        if [ "$level" = dsp_segment ]; then
            make --no-print-directory -f flow/dsp_tile/tile.mk tile-views TILE_STAGE=6_final
            make --no-print-directory -f flow/dsp_tile/tile.mk tile-clock TILE_STAGE=6_final
            make segment-final TILE_VIEW_STAGE=6_final
        fi
    ) > "$log" 2>&1 || { echo "eco_base: the build of $level failed, see $log" >&2; exit 1; }
    [ -f "$database" ] || { echo "eco_base: the build wrote no $database" >&2; exit 1; }
    touch "$stamp"
fi
echo "$database"
