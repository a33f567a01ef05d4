# Activity file options of both simulator calls (SIM_ACTIVITY, README.rst)

activity_options=()
activity_status=""
if [ -n "${SIM_ACTIVITY:-}" ]; then
  if [ -z "${SIM_ACTIVITY_SCOPE:-}" ]; then
    echo "activity.sh: SIM_ACTIVITY_SCOPE must name the scope of $SIM_ACTIVITY" >&2
    exit 2
  fi
  rm -f "$SIM_ACTIVITY"
  activity_options=(--activity "$SIM_ACTIVITY" --activity-scope "$SIM_ACTIVITY_SCOPE"
    --activity-from "${SIM_ACTIVITY_FROM:-0}")
  if [ -n "${SIM_ACTIVITY_TO:-}" ]; then
    activity_status=$SIM_ACTIVITY.status
    rm -f "$activity_status"
    activity_options+=(-timeout "$SIM_ACTIVITY_TO" --status "$activity_status" --status-ended)
  fi
fi

# poppy exits 1 when its time limit stops the run. Where that limit is the
# window's end and the status file counts no error, the run passes.
activity_exit() {
  local status=$1
  if [ "$status" -eq 1 ] && [ -n "$activity_status" ] && [ -s "$activity_status" ] \
     && [ "$(sed -n 1p "$activity_status")" = "stopped 0" ] \
     && sed -n 2p "$activity_status" | grep -q "^timeout [0-9]*$"; then
    return 0
  fi
  return "$status"
}
