# Engineering change

error "eco: no change is defined for this design yet"
