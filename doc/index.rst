==============================================================================
Gozo-CBR
==============================================================================

Gozo-CBR is the constant-buffer snapshot ring of a desktop GPU's graphics front
end. It gives a constant buffer a new version when a draw in flight has bound
the old one, so the command processor never waits for that draw. Updated lines
get fresh storage merged with the line they replace, unchanged lines are shared
by reference count, and a version retires when its last draw is done. The block
runs at 1.35 GHz in ASAP7 as one top level over four placed copies of one
partition.

The documents of the block are listed below.

.. toctree::
   :maxdepth: 1

   plan
   interface
   integration
   design_review
   models
