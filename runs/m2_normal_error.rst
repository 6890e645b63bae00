m2: the unit normal's error against v and against d
====================================================

The specification gave one bound for the unit normal, 1.4 LSB over every
direction, without saying against which exact normal. The reference model's
normal is computed from ``v``, the direction shifted so that its larger
component has 15 significant bits, and a direction ``d`` longer than that
loses its low bits in the shift. ``PYTHONPATH=model python3 -m
stroker_model.normal_error`` measured both bounds with the model's arithmetic.
It takes every ``v`` of the first octant, 403 million directions, which the
normal's mirror symmetry extends to the rest, and checks its array form against
``arith.normal`` on 2,000 directions first. For ``d`` it takes, for each ``v``,
the exact normals of ``v`` plus the largest fraction that a component of up to
21 bits (sign included) can lose, 31/32 of an LSB of ``v``, in either
component or both. The exact normal of any such ``d`` lies between those.

.. code-block:: text

    normal: array form equals the model on 2000 directions
    normal: against d, component error at most 1.497 LSB, at v = (16384, 2032)
    normal: against d, euclidean error at most 1.706 LSB, at v = (16470, 1125)
    normal: against v, component error at most 1.080 LSB, at v = (32513, 5780)
    normal: against v, euclidean error at most 1.282 LSB, at v = (24609, 22019)
    normal: d = (-86783, 537505) gives (-16174, -2610), 1.464 LSB in a component, 1.560 LSB

The old bound of 1.4 LSB holds against ``v`` but not against ``d``, where the
chord d = (-86783, 537505) alone reaches 1.560 LSB. The specification now gives
1.29 LSB against ``v`` and 1.71 LSB against ``d``, Euclidean, with 1.08 and
1.50 LSB in a component. The bounds against ``d`` are taken at the limit of the
lost fraction and are reached only approximately by real directions. Not
checked here: directions with components over 21 bits, which curve analysis
and the loop do not form.
