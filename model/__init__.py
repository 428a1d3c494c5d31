# Bit-exact decoder model
