rename synthesize flow_synthesize

proc synthesize {args} {
  flow_synthesize {*}$args -stages $::env(EQUIV_HINTS)
}

source $::env(EQUIV_FLOW_SYNTH_SCRIPT)
