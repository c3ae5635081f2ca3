# ---------------------------------------------------------------------------
# simulators.sh : four-state simulator hook for the unit testbenches
# ---------------------------------------------------------------------------

# four_state_sim TOP PLUSARG FILE...
four_state_sim() {
  local top="$1"
  local plusarg="$2"
  shift 2
  poppy sim "$@" --top "$top" "$plusarg"
}
