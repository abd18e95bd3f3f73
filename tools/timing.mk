# Timing sessions

# Run one timing script: threads, script
timing_session = laypnr -no_splash -threads $(1) -exit $(2)
