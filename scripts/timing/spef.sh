# =============================================================================
# spef.sh  The one SPEF of a corner in a sign-off parasitics folder
# =============================================================================
# Sourced by the timing scripts: spef_of FOLDER CORNER prints the file whose
# name starts with the corner's name, and fails unless exactly one does.
spef_of() {
  local found=("$1"/"$2"*.spef)
  if [ ${#found[@]} -ne 1 ] || [ ! -f "${found[0]}" ]; then
    echo "no single $2 SPEF in $1" >&2
    return 1
  fi
  echo "${found[0]}"
}

# tree_of FILE: 0 for a database or netlist from before the clock tree
tree_of() {
  case $(basename "$1") in
    floorplan*|place*) echo 0 ;;
    *) echo 1 ;;
  esac
}
