# Detailed route wrap-up

# Give the clock nets back their wiring
::release_ruled_nets
