# Pins at another level's places

# The pin placer puts the north and south pins after the first placement,
# so they are moved back to the given places here.
source $::env(IBC_PIN_PLACES)
puts "pin_places: pins placed again as in $::env(IBC_PIN_PLACES)"
