# Stage setup with a lost level branch

# The tile would route to M8, over the top's layers
set max_layer M8
